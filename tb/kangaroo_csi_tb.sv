`timescale 1ns/1ps
// Self-checking top-level testbench of one kangaroo-csi instance.
module kangaroo_csi_tb;

  parameter int LANES = 4;

  localparam int PORT_PASS     = 3072 / LANES;
  localparam int LATENCY_BOUND = 49152 / LANES + 8 * (3072 / LANES + 512);
  localparam int RESET_CYCLES  = 8;       // minimum rst_n low time
  localparam int RESET_ENTRY   = 4;       // rst_n low to internal reset
  localparam int RESET_EXIT    = 4;       // rst_n high to end of internal reset
  localparam int QUIET_FROM    = 5;       // rpt_tvalid low from this cycle of reset
  localparam int BYPASS_DELAY  = 2;       // rst_n to internal reset in test_mode
  localparam int RELEASE_MARGIN = 16;
  localparam int STALL_CYCLES  = 100000;
  localparam int MAX_ERRORS    = 20;
  localparam int BUDGET_SCALE  = LANES < 4 ? 2 : 1;

  typedef logic [69:0] word_t;            // valid, last, tag, data
  typedef logic [32:0] beat_t;            // last, data

  // CLOCK
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int cycle = 0;

  // DUT
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  instance_id = 2'd0;
  logic [63:0] chain_in_data = '0;
  logic        chain_in_valid = 1'b0;
  logic        chain_in_last = 1'b0;
  logic [3:0]  chain_in_tag = '0;
  logic        rpt_tready = 1'b0;
  wire  [7:0]  scan_out;
  wire  [63:0] chain_out_data;
  wire         chain_out_valid;
  wire         chain_out_last;
  wire  [3:0]  chain_out_tag;
  wire  [31:0] rpt_tdata;
  wire         rpt_tvalid;
  wire         rpt_tlast;

  kangaroo_csi dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .instance_id     (instance_id),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .chain_in_data   (chain_in_data),
    .chain_in_valid  (chain_in_valid),
    .chain_in_last   (chain_in_last),
    .chain_in_tag    (chain_in_tag),
    .chain_out_data  (chain_out_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_last  (chain_out_last),
    .chain_out_tag   (chain_out_tag),
    .rpt_tdata       (rpt_tdata),
    .rpt_tvalid      (rpt_tvalid),
    .rpt_tlast       (rpt_tlast),
    .rpt_tready      (rpt_tready)
  );

  // ERRORS AND END OF RUN
  int errors = 0;
  int max_cycles = 100000;

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  // RANDOM SOURCE
  // A fixed LFSR rather than $urandom, because gate simulation reseeds $urandom
  // while the expected reports come from files.
  logic [31:0] lfsr = 32'h1D87_2B41;

  function automatic logic [31:0] random32();
    for (int i = 0; i < 32; i++)
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // RESET BOOKKEEPING
  // reset_fall is the first cycle with rst_n low, reset_rise the first high
  // one after it. The internal reset covers [fall + 4, rise + 4).
  int reset_fall = -1;
  int reset_rise = -1;
  int first_fall = -1;
  int     reset_left = 0;
  int     reset_entry = RESET_ENTRY;
  int     reset_exit = RESET_EXIT;
  int     quiet_offset = QUIET_FROM;

  function automatic bit reset_pending(int at);
    return reset_fall >= 0 && at >= reset_fall && (reset_rise < reset_fall || at < reset_rise + reset_exit);
  endfunction

  function automatic bit internal_reset(int at);
    return reset_pending(at) && at >= reset_fall + reset_entry;
  endfunction

  function automatic bit outputs_judged(int at);
    return first_fall >= 0 && at >= first_fall + quiet_offset;
  endfunction

  // INGEST MODEL
  // Tracks configuration and packet boundaries as the specification defines
  // them. It does not know when sets are free.
  typedef struct packed {
    logic [15:0] pending;
    logic [15:0] active;
    logic        open;
    logic [15:0] count;
  } ingest_t;

  function automatic bit own_word(word_t word, logic [15:0] config_word);
    return word[69] && !word[67] && config_word[0] && word[66:64] == config_word[3:1];
  endfunction

  function automatic bit config_for(word_t word, logic [1:0] id);
    return word[69] && word[67:66] == 2'b10 && word[65:64] == id;
  endfunction

  function automatic int packet_words(logic [15:0] config_word);
    return (int'(config_word[7:4]) + 1) * 64;
  endfunction

  // Returns whether the word starts a packet and whether it ends one.
  function automatic void ingest_step(inout ingest_t state, input word_t word, input logic [1:0] id,
                                      output bit started, output int ended);
    started = 1'b0;
    ended = 0;                                  // 1 good, 2 discarded
    if (config_for(word, id)) begin
      state.pending = word[15:0];
    end else if (own_word(word, state.active)) begin
      if (!state.open) begin
        state.open = 1'b1;
        state.count = '0;
        started = 1'b1;
      end
      state.count = state.count + 1'b1;
      if (word[68]) begin
        state.open = 1'b0;
        ended = (int'(state.count) == packet_words(state.active)) ? 1 : 2;
      end
    end
    if (!state.open)
      state.active = state.pending;
  endfunction

  ingest_t model = '0;
  int      model_good = 0;
  int  good_end_cycles[$];
  bit      good_end_idle[$];

  // SCOREBOARD AND STREAM STATE
  beat_t   expect_value[$];
  bit      ignore_reports = 1'b0;
  bit      quiet_hold = 1'b0;
  int  quiet_from = 0;
  int      reports_done = 0;             // since the last reset
  int  report_end_cycles[$];
  int      beats_accepted = 0;
  int      beats_checked = 0;

  bit          frame_in_report = 1'b0;
  int          frame_atoms = 0;
  int          frame_index = 0;
  word_t       chain_delay_1 = '0;
  word_t       chain_delay_2 = '0;
  logic        held_valid = 1'b0;
  logic [32:0] held_beat = '0;
  int          drain_left = 0;            // stored beats still to leave back to back

  function automatic void expect_beat(beat_t value);
    expect_value.push_back(value);
  endfunction

  function automatic void check_beat(logic [31:0] data, logic last, int at);
    beat_t got = {last, data};

    // framing
    if (!frame_in_report) begin
      if (!data[31])
        fail($sformatf("beat %08h where a header was due", data));
      else begin
        if (data[2:0] != 3'd0)
          fail($sformatf("header %08h has nonzero bits 2:0", data));
        if (last)
          fail("rpt_tlast on a header");
        frame_in_report = 1'b1;
        frame_atoms = int'(data[15:13]) + 1;
        frame_index = 0;
      end
    end else begin
      if (data[31]) begin
        fail($sformatf("header %08h inside a report, atom %0d of %0d due", data, frame_index, frame_atoms));
        frame_atoms = int'(data[15:13]) + 1;
        frame_index = 0;
      end else begin
        if (data[30:20] != 11'd0 || int'(data[19:17]) != frame_index)
          fail($sformatf("atom beat %08h, position %0d due", data, frame_index));
        if (last != (frame_index == frame_atoms - 1))
          fail($sformatf("rpt_tlast %0b on atom %0d of %0d", last, frame_index, frame_atoms));
        frame_index++;
        if (frame_index == frame_atoms) begin
          frame_in_report = 1'b0;
          reports_done++;
          report_end_cycles.push_back(at);
        end
      end
    end

    // content
    if (ignore_reports)
      return;
    if (expect_value.size() == 0) begin
      fail($sformatf("unexpected beat %0b_%08h", last, data));
      return;
    end
    beats_checked++;
    begin
      beat_t want = expect_value.pop_front();
      if (got !== want)
        fail($sformatf("beat %0b_%08h, expected %0b_%08h", last, data, want[32], want[31:0]));
    end
  endfunction

  // MONITOR
  // Samples every port just before the rising edge, so it sees the inputs
  // driven in this cycle and the outputs registered at its start.
  always @(posedge clk) begin
    word_t chain_now;
    word_t chain_out;
    chain_now = {chain_in_valid, chain_in_last, chain_in_tag, chain_in_data};
    chain_out = {chain_out_valid, chain_out_last, chain_out_tag, chain_out_data};

    if (cycle >= 2 && chain_out !== chain_delay_2)
      fail($sformatf("chain output %018h, input two cycles earlier %018h", chain_out, chain_delay_2));
    chain_delay_2 <= chain_delay_1;
    chain_delay_1 <= chain_now;

    if (outputs_judged(cycle)) begin
      if ($isunknown(rpt_tvalid) || $isunknown(rpt_tlast))
        fail("rpt_tvalid or rpt_tlast unknown");
      else if (rpt_tvalid && $isunknown(rpt_tdata))
        fail("rpt_tdata unknown while rpt_tvalid");

      if (quiet_hold && cycle >= quiet_from && rpt_tvalid !== 1'b0)
        fail("rpt_tvalid high after reset before any new report was due");

      if (held_valid && !reset_pending(cycle) && !reset_pending(cycle - 1)) begin
        if (rpt_tvalid !== 1'b1 || {rpt_tlast, rpt_tdata} !== held_beat)
          fail($sformatf("stream changed before rpt_tready: %0b_%08h held, now valid %0b %0b_%08h",
                         held_beat[32], held_beat[31:0], rpt_tvalid, rpt_tlast, rpt_tdata));
      end
      held_valid <= rpt_tvalid === 1'b1 && rpt_tready === 1'b0;
      held_beat <= {rpt_tlast, rpt_tdata};

      if (rpt_tvalid === 1'b1 && rpt_tready === 1'b1) begin
        beats_accepted++;
        check_beat(rpt_tdata, rpt_tlast, cycle);
      end

      // Beats that were already in the FIFO when rpt_tready rose may not
      // leave a gap, although AXI4-Stream would allow one.
      if (drain_left > 0 && rpt_tready === 1'b1) begin
        if (rpt_tvalid !== 1'b1) begin
          fail($sformatf("rpt_tvalid low with %0d stored beats still to leave", drain_left));
          drain_left = 0;
        end else begin
          drain_left--;
        end
      end
    end

    // A cut report and the reports queued behind it are lost.
    if (reset_fall >= 0 && cycle == reset_fall + reset_entry) begin
      frame_in_report = 1'b0;
      drain_left = 0;
      expect_value.delete();
      reports_done = 0;
      report_end_cycles.delete();
    end

    if (cycle > max_cycles * BUDGET_SCALE) begin
      fail("watchdog: run exceeded its cycle budget");
      finish_run();
    end
    cycle <= cycle + 1;
  end

  // DRIVER
  // Every input changes at the falling edge. One call is one clock cycle.
  int tready_mode = 1;                    // 0 low, 1 high, 2 random
  int accept_budget = 0;                  // beats to take one by one, then tready_mode

  function automatic word_t idle_word();
    logic [31:0] upper = random32();
    logic [31:0] lower = random32();
    logic [31:0] side = random32();
    return {1'b0, side[0], side[4:1], upper, lower};
  endfunction

  task automatic tick(word_t word);
    bit     started;
    int     ended;
    int     now;
    @(negedge clk);
    now = cycle;

    if (reset_left > 0) begin
      if (rst_n) begin
        reset_fall = now;
        if (first_fall < 0)
          first_fall = now;
      end
      rst_n = 1'b0;
      reset_left--;
    end else begin
      if (!rst_n)
        reset_rise = now;
      rst_n = 1'b1;
    end

    {chain_in_valid, chain_in_last, chain_in_tag, chain_in_data} = word;

    if (accept_budget > 0) begin
      rpt_tready = rpt_tvalid === 1'b1;
      if (rpt_tvalid === 1'b1)
        accept_budget--;
    end else begin
      case (tready_mode)
        0: rpt_tready = 1'b0;
        1: rpt_tready = 1'b1;
        default: rpt_tready = random32() % 4 != 0;
      endcase
    end

    // the model follows the internal reset
    if (reset_fall >= 0 && now == reset_fall + reset_entry) begin
      model = '0;
      model_good = 0;
      good_end_cycles.delete();
      good_end_idle.delete();
      quiet_hold = 1'b1;
      quiet_from = reset_fall + quiet_offset;
    end
    if (!internal_reset(now)) begin
      ingest_step(model, word, instance_id, started, ended);
      if (ended == 1) begin
        good_end_idle.push_back(model_good == reports_done);
        model_good++;
        good_end_cycles.push_back(now);
        quiet_hold = 1'b0;
      end
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick(idle_word());
  endtask

  task automatic start_reset(int cycles);
    reset_left = cycles;
  endtask

  task automatic reset_and_settle(int cycles);
    start_reset(cycles);
    idle(cycles + reset_exit);
  endtask

  // Waits until every expected beat has arrived. A report may take up to the
  // latency bound behind another one, so the limit is two bounds of silence.
  task automatic wait_reports(string what);
    int quiet = 0;
    int seen = beats_accepted;
    while (expect_value.size() != 0) begin
      idle(1);
      if (beats_accepted != seen) begin
        seen = beats_accepted;
        quiet = 0;
      end else if (++quiet > 2 * LATENCY_BOUND + 1000) begin
        fail($sformatf("watchdog: %0d expected beats of %s never came", expect_value.size(), what));
        finish_run();
      end
    end
  endtask

  task automatic wait_report_count(int count, string what);
    int waited = 0;
    while (reports_done < count) begin
      idle(1);
      if (++waited > 2 * LATENCY_BOUND + 1000) begin
        fail($sformatf("watchdog: %s never came", what));
        finish_run();
      end
    end
  endtask

  task automatic wait_valid(string what);
    int waited = 0;
    while (rpt_tvalid !== 1'b1) begin
      idle(1);
      if (++waited > 2 * LATENCY_BOUND + 1000) begin
        fail($sformatf("watchdog: no report for %s", what));
        finish_run();
      end
    end
  endtask

  // CASE FILES
  string   case_root = "tests/cases";
  word_t   case_words[$];
  beat_t   case_beats[$];
  int      case_instance = 0;
  int      case_meta_words = -1;
  int      case_meta_beats = -1;

  // Lines starting with // are comments, as $readmemh takes them.
  task automatic read_hex(string path, bit words);
    string       text;
    logic [71:0] value;
    int          handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot read ", path});
      finish_run();
    end
    while ($fgets(text, handle) != 0) begin
      if (text.len() >= 2 && text.substr(0, 1) == "//")
        continue;
      if ($sscanf(text, "%h", value) != 1)
        continue;
      if (words)
        case_words.push_back(value[69:0]);
      else
        case_beats.push_back(value[32:0]);
    end
    $fclose(handle);
  endtask

  task automatic load_case(string name);
    string  path;
    string  key;
    int value;
    int     handle;

    case_words.delete();
    case_beats.delete();

    path = {case_root, "/", name, "/meta.txt"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot read ", path});
      finish_run();
    end
    while ($fscanf(handle, "%s %d", key, value) == 2) begin
      case (key)
        "instance_id": case_instance = int'(value);
        "words":       case_meta_words = int'(value);
        "beats":       case_meta_beats = int'(value);
        default: ;
      endcase
    end
    $fclose(handle);

    read_hex({case_root, "/", name, "/words.hex"}, 1'b1);
    read_hex({case_root, "/", name, "/reports.hex"}, 1'b0);

    if (case_words.size() != case_meta_words || case_beats.size() != case_meta_beats) begin
      fail($sformatf("case %s: %0d words and %0d beats, meta.txt says %0d and %0d",
                     name, case_words.size(), case_beats.size(), case_meta_words, case_meta_beats));
      finish_run();
    end
    $display("case %s: %0d words, %0d report beats, instance %0d", name, case_words.size(), case_beats.size(),
             case_instance);
  endtask

  function automatic void expect_case_reports(int first, int count);
    for (int i = first; i < first + count; i++)
      expect_beat(case_beats[i]);
  endfunction

  // Where the case's first configuration word and first good packet lie.
  int    case_config_index = -1;
  int    case_packet_start = -1;
  int    case_packet_end = -1;
  word_t case_config_word = '0;

  function automatic void find_first_packet();
    ingest_t state = '0;
    bit      started;
    int      ended;
    case_config_index = -1;
    case_packet_end = -1;
    foreach (case_words[i]) begin
      if (case_config_index < 0 && config_for(case_words[i], 2'(case_instance))) begin
        case_config_index = i;
        case_config_word = case_words[i];
      end
      ingest_step(state, case_words[i], 2'(case_instance), started, ended);
      if (started)
        case_packet_start = i;
      if (ended == 1) begin
        case_packet_end = i + 1;
        break;
      end
    end
    if (case_config_index < 0 || case_packet_end < 0) begin
      fail("case has no configuration word or no good packet");
      finish_run();
    end
  endfunction

  // Beats of the case's first report.
  function automatic int first_report_beats();
    foreach (case_beats[i])
      if (case_beats[i][32])
        return i + 1;
    return case_beats.size();
  endfunction

  task automatic play(int first, int last_plus_one);
    for (int i = first; i < last_plus_one; i++)
      tick(case_words[i]);
  endtask

  // RUN PARTS
  task automatic begin_case(string name);
    load_case(name);
    tready_mode = 1;
    ignore_reports = 1'b0;
    start_reset(RESET_CYCLES + 2);
    instance_id = 2'(case_instance);
    idle(RESET_CYCLES + 2 + RESET_EXIT);
  endtask

  task automatic run_case(string name);
    begin_case(name);
    expect_case_reports(0, case_beats.size());
    play(0, case_words.size());
    wait_reports(name);
    idle(64);
  endtask

  // Latency of a report whose packet met an idle engine, and the interval
  // between reports while the next packet was already complete.
  task automatic workload_figures();
    int latency = -1;
    int interval = -1;
    for (int n = 0; n < reports_done; n++) begin
      if (good_end_idle[n] && report_end_cycles[n] - good_end_cycles[n] > latency)
        latency = report_end_cycles[n] - good_end_cycles[n];
      if (n > 0 && good_end_cycles[n] < report_end_cycles[n - 1]
          && report_end_cycles[n] - report_end_cycles[n - 1] > interval)
        interval = report_end_cycles[n] - report_end_cycles[n - 1];
    end
    if (latency < 0 || interval < 0) begin
      fail("workload: too few reports to measure latency and interval");
      return;
    end
    $display("FIGURE report_cycles %0d", interval);
    $display("FIGURE latency_cycles %0d", latency);
    if (latency > LATENCY_BOUND)
      fail($sformatf("latency %0d cycles exceeds %0d at LANES = %0d", latency, LATENCY_BOUND, LANES));
  endtask

  // Plays the reset case's configuration and first packet from the current
  // cycle and expects its first report.
  // Sequence numbers other than 0 apply when no reset came in between.
  task automatic reset_access(int sequence_number = 0);
    ignore_reports = 1'b0;
    for (int i = 0; i < first_report_beats(); i++) begin
      beat_t want = case_beats[i];
      if (i == 0)
        want[30:27] = want[30:27] + 4'(sequence_number);
      expect_beat(want);
    end
    play(case_config_index, case_packet_end);
  endtask

  task automatic accept_beats(int count);
    int waited = 0;
    accept_budget = count;
    while (accept_budget > 0) begin
      idle(1);
      if (++waited > 2 * LATENCY_BOUND + 1000) begin
        fail("watchdog: report beats never came");
        finish_run();
      end
    end
  endtask

  // Beats of the first reports still expected.
  function automatic int leading_report_beats(int reports);
    int seen = 0;
    foreach (expect_value[i]) begin
      if (expect_value[i][32])
        seen++;
      if (seen == reports)
        return i + 1;
    end
    return expect_value.size();
  endfunction

  // Raises rpt_tready from the next cycle on. The given number of beats are
  // complete in the FIFO and must leave on consecutive cycles.
  task automatic release_stored(int beats, string what);
    if (rpt_tvalid !== 1'b1)
      fail($sformatf("%s: no report waiting before the release", what));
    $display("%s: %0d stored beats must leave back to back", what, beats);
    drain_left = beats;
    tready_mode = 1;
  endtask

  // RUNS
  task automatic run_workload(string name);
    run_case(name);
    workload_figures();
  endtask

  // The case fills the FIFO with two reports, the engine then holds its set
  // for the third and the next packet waits in the other set. Every packet
  // sent after that until the release is dropped, and the drops go to one
  // more copy of the last packet sent once a set is free again.
  task automatic run_stall();
    ingest_t state = '0;
    bit      started;
    int      ended;
    int      last_first = -1;
    int      last_end = -1;
    int      report_start = 0;
    int      dropped = 0;
    int  stall_end;

    begin_case("stall");
    foreach (case_words[i]) begin
      ingest_step(state, case_words[i], 2'(case_instance), started, ended);
      if (started)
        last_first = i;
      if (ended == 1)
        last_end = i + 1;
    end
    foreach (case_beats[i])
      if (i > 0 && case_beats[i - 1][32])
        report_start = i;

    tready_mode = 0;
    stall_end = cycle + STALL_CYCLES;
    expect_case_reports(0, case_beats.size());
    play(0, case_words.size());
    while (cycle + (last_end - last_first) + RELEASE_MARGIN < stall_end) begin
      play(last_first, last_end);
      dropped++;
    end
    idle(stall_end - cycle);
    $display("stall: %0d packets dropped while rpt_tready was low", dropped);

    for (int i = report_start; i < case_beats.size(); i++) begin
      beat_t want = case_beats[i];
      if (i == report_start) begin
        want[30:27] = want[30:27] + 4'd1;
        want[12:3] = {5'd0, 5'(dropped > 31 ? 31 : dropped)};
      end
      expect_beat(want);
    end
    release_stored(leading_report_beats(2), "stall");
    wait_report_count(3, "reports after the release");
    idle(RELEASE_MARGIN);
    play(last_first, last_end);
    wait_reports("stall");
    idle(64);
  endtask

  // Reset in mid-packet and mid-report. Configuration words fill the internal
  // reset, and a packet with no configuration follows it: nothing may be
  // taken, so the next report is the one after a fresh configuration.
  task automatic run_reset_traffic();
    int length;
    int middle;
    begin_case("reset");
    find_first_packet();
    length = packet_words(case_config_word[15:0]);

    tready_mode = 0;
    reset_access();
    wait_valid("reset case");
    accept_beats(1);
    middle = case_packet_start + (case_packet_end - case_packet_start) / 2;
    play(case_packet_start, middle);
    start_reset(RESET_CYCLES);
    play(middle, middle + RESET_ENTRY);
    repeat (RESET_CYCLES) tick(case_config_word);
    tready_mode = 1;

    for (int i = 0; i < length; i++) begin
      word_t word = idle_word();
      word[69] = 1'b1;
      word[68] = i == length - 1;
      word[67:64] = {1'b0, case_config_word[3:1]};
      tick(word);
    end
    idle(PORT_PASS);
    reset_access();
    wait_reports("access after reset");

    // second reset in mid-report, access in the first cycle after it
    tready_mode = 0;
    reset_access(1);
    wait_valid("reset case");
    accept_beats(2);
    reset_and_settle(RESET_CYCLES);
    tready_mode = 1;
    reset_access();
    wait_reports("access in the first cycle after reset");
    idle(64);
  endtask

  // A minimum reset at each beat position of a report, with rpt_tready high
  // and with it low when the internal reset arrives.
  task automatic run_reset_beats();
    int beats;
    begin_case("reset");
    find_first_packet();
    beats = first_report_beats();
    for (int ready = 0; ready < 2; ready++)
      for (int position = 0; position < beats; position++) begin
        int taken_before = ready != 0 ? (position > RESET_ENTRY ? position - RESET_ENTRY : 0) : position;
        int low_cycles = RESET_ENTRY - (position - taken_before);
        tready_mode = 0;
        reset_access();
        wait_valid("reset case");
        accept_beats(taken_before);
        start_reset(RESET_CYCLES);
        if (ready != 0) begin
          idle(low_cycles);
          tready_mode = 1;
          idle(RESET_CYCLES + RESET_EXIT - low_cycles);
        end else begin
          idle(RESET_CYCLES + RESET_EXIT);
        end
      end
    tready_mode = 1;
    reset_access();
    wait_reports("report after the last reset");
    idle(64);
  endtask

  // Random traffic that configures the instance and mostly sends packets of
  // its group and length, so that the engine is often busy.
  logic [15:0] random_config = 16'h0001;

  task automatic random_traffic(int cycles);
    int stop = cycle + cycles;
    tready_mode = 2;
    ignore_reports = 1'b1;
    while (cycle < stop) begin
      logic [31:0] pick = random32();
      word_t word = idle_word();
      if (pick[3:0] == 4'd0) begin
        random_config = word[15:0];
        random_config[0] = pick[5:4] != 2'd0;
        random_config[7:5] = 3'd0;
        random_config[10:9] = 2'd0;
        word[15:0] = random_config;
        word[69] = 1'b1;
        word[67:64] = {2'b10, instance_id};
        tick(word);
      end else if (pick[3:0] < 4'd8) begin
        int length = packet_words(random_config);
        logic [2:0] group = pick[7:6] != 2'd0 ? random_config[3:1] : word[66:64];
        if (pick[9:8] == 2'd0)
          length = pick[10] ? 1 : length + int'(pick[11]) * 2 - 1;
        for (int i = 0; i < length && cycle < stop; i++) begin
          word_t next = idle_word();
          next[69] = 1'b1;
          next[68] = i == length - 1;
          next[67:64] = {1'b0, group};
          tick(next);
        end
      end else begin
        word[69] = pick[7];
        tick(word);
      end
    end
  endtask

  // Arbitrary state first, with no reset at all, then a minimum reset at
  // several cycles of an ingest transfer of the reset case's packet.
  task automatic run_reset_random();
    int offsets[$];
    int length;
    int played;
    load_case("reset");
    instance_id = 2'(case_instance);
    find_first_packet();
    length = case_packet_end - case_packet_start;
    for (int offset = 0; offset < 4; offset++)
      offsets.push_back(offset);
    offsets.push_back(length / 2);
    for (int offset = length - 2; offset <= length + 12; offset++)
      offsets.push_back(offset);

    random_traffic(6000);
    foreach (offsets[n]) begin
      int cut = case_packet_start + offsets[n];
      if (n != 0)
        random_traffic(1000 + random_below(2000));
      tready_mode = 2;
      play(case_config_index, cut < case_packet_end ? cut : case_packet_end);
      if (cut > case_packet_end)
        idle(cut - case_packet_end);
      start_reset(RESET_CYCLES);
      played = 0;
      if (cut < case_packet_end) begin
        played = cut + RESET_ENTRY < case_packet_end ? RESET_ENTRY : case_packet_end - cut;
        play(cut, cut + played);
      end
      idle(RESET_CYCLES + RESET_EXIT - played);
      tready_mode = 1;
      reset_access();
      wait_reports($sformatf("access after reset at offset %0d", offsets[n]));
    end
    idle(64);
  endtask

  // The case's idle tail lets every report reach the FIFO at any N, and it
  // has at most two, so all its reports are stored when rpt_tready rises.
  task automatic run_case_stored(string name);
    begin_case(name);
    expect_case_reports(0, case_beats.size());
    tready_mode = 0;
    play(0, case_words.size());
    release_stored(case_beats.size(), name);
    wait_reports(name);
    idle(64);
  endtask

  task automatic run_directed();
    run_case("r1");
    run_case("r2");
    run_case("r12");
    run_case_stored("cophase");
    run_case_stored("small_signal");
  endtask

  // TEST MODE
  // Capture-like operation, with test_mode high and scan_en low from time 0.
  // The synchronizer is then bypassed and the internal reset follows rst_n by
  // two cycles instead of four.
  task automatic run_test_mode_reset();
    int length;
    load_case("small_n");
    instance_id = 2'(case_instance);
    find_first_packet();
    length = packet_words(case_config_word[15:0]);
    tready_mode = 1;

    // configuration words throughout the internal reset, then a packet without one
    start_reset(RESET_CYCLES);
    idle(reset_entry);
    repeat (RESET_CYCLES) tick(case_config_word);
    for (int i = 0; i < length; i++) begin
      word_t word = idle_word();
      word[69] = 1'b1;
      word[68] = i == length - 1;
      word[67:64] = {1'b0, case_config_word[3:1]};
      tick(word);
    end

    expect_case_reports(0, case_beats.size());
    play(0, case_words.size());
    wait_reports("small_n in test mode");

    // reset in mid-report, access in the third cycle after rst_n rises
    tready_mode = 0;
    reset_access(2);
    wait_valid("small_n in test mode");
    accept_beats(2);
    reset_and_settle(RESET_CYCLES);
    tready_mode = 1;
    reset_access();
    wait_reports("access two cycles after rst_n rises");
    idle(64);
  endtask

  // MAIN
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("cases=%s", case_root));

    // cycle budgets at N = 4
    case (test)
      "workload":       begin max_cycles = 150000; run_workload("workload"); end
      // The packets are spaced for N = 2, so this budget holds a whole run at
      // N = 2 without the scale, as when the bench bound is taken from N = 4.
      "workload_n2":    begin max_cycles = 200000; run_workload("workload_n2"); end
      "cfg_change":     begin max_cycles = 60000;  run_case("cfg_change"); end
      "lengths":        begin max_cycles = 60000;  run_case("lengths"); end
      "stall":          begin max_cycles = 220000; run_stall(); end
      "reset_traffic":  begin max_cycles = 80000;  run_reset_traffic(); end
      "reset_beats":    begin max_cycles = 120000; run_reset_beats(); end
      "reset_random":   begin max_cycles = 200000; run_reset_random(); end
      "directed":       begin max_cycles = 120000; run_directed(); end
      "enable_between": begin max_cycles = 40000;  run_case("enable_between"); end
      "small":          begin max_cycles = 40000;  run_case("small_n"); end
      "test_mode_reset": begin
        max_cycles = 60000;
        test_mode = 1'b1;
        reset_entry = BYPASS_DELAY;
        reset_exit = BYPASS_DELAY;
        quiet_offset = BYPASS_DELAY + 1;
        run_test_mode_reset();
      end
      default:          fail({"unknown test ", test});
    endcase

    $display("%0d beats checked, %0d beats of random traffic framed only", beats_checked,
             beats_accepted - beats_checked);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
