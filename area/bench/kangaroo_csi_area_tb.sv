`timescale 1ns/1ps
module kangaroo_csi_area_tb;

  localparam int RESET_CYCLES   = 8;       // minimum rst_n low time
  localparam int RESET_ENTRY    = 4;       // rst_n low to internal reset
  localparam int RESET_EXIT     = 4;       // rst_n high to the first word taken
  localparam int LATENCY_BOUND  = 22528;   // 49,152/N + 8 x (3,072/N + 512) at N = 4
  localparam int REPORT_BOUND   = 24000;   // report interval at N = 4
  localparam int WAIT_BOUND     = 4 * LATENCY_BOUND;
  localparam int TAIL_CYCLES    = 256;
  localparam int MAX_ERRORS     = 50;
  localparam int MEMORY_CHECKS  = 10;      // eight banks, intermediate and atom memories
  localparam int REQUEST_CHECKS = 9;       // four bank pairs, four residual slices, intermediate

  typedef logic [69:0] word_t;             // valid, last, tag, data
  typedef logic [32:0] beat_t;             // last, data

  // CLOCK
  real  period_ns;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT
  logic        rst_n = 1'b1;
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
    .test_mode       (1'b0),
    .scan_en         (1'b0),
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

  // ERRORS
  int cycle = 0;

  function automatic void finish_run();
    if (area_bench_pkg::errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", area_bench_pkg::errors);
      $fatal(1, "bench failed");
    end
  endfunction

  function automatic void fail(string message);
    area_bench_pkg::fail(message);
  endfunction

  // CASE FILES
  string case_root = "area/bench/cases";
  string case_name;
  word_t case_words[$];
  beat_t case_beats[$];
  string plan[$];
  int    meta[string];

  task automatic read_hex(string path, int width, ref logic [69:0] values[$]);
    string       text;
    logic [71:0] value;
    int          handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot read ", path});
      finish_run();
    end
    while ($fgets(text, handle) != 0) begin
      if (text.len() >= 2 && text.substr(0, 1) == "//")
        continue;
      if ($sscanf(text, "%h", value) != 1) begin
        fail({"unreadable line in ", path, ": ", text});
        finish_run();
      end
      values.push_back(value[69:0] & ((70'd1 << width) - 70'd1));
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    string       folder;
    string       key;
    string       text;
    int          value;
    int          handle;
    logic [69:0] lines[$];

    folder = {case_root, "/", case_name};
    handle = $fopen({folder, "/meta.txt"}, "r");
    if (handle == 0) begin
      fail({"cannot read ", folder, "/meta.txt"});
      finish_run();
    end
    while ($fscanf(handle, "%s %d", key, value) == 2)
      meta[key] = value;
    $fclose(handle);
    if (!meta.exists("instance_id") || !meta.exists("words") || !meta.exists("beats")
        || !meta.exists("commands")) begin
      fail({folder, "/meta.txt lacks instance_id, words, beats or commands"});
      finish_run();
    end

    read_hex({folder, "/words.hex"}, 70, lines);
    foreach (lines[i])
      case_words.push_back(lines[i]);
    lines.delete();
    read_hex({folder, "/reports.hex"}, 33, lines);
    foreach (lines[i])
      case_beats.push_back(lines[i][32:0]);

    handle = $fopen({folder, "/plan.txt"}, "r");
    if (handle == 0) begin
      fail({"cannot read ", folder, "/plan.txt"});
      finish_run();
    end
    while ($fgets(text, handle) != 0) begin
      if (text.len() >= 2 && text.substr(0, 1) == "//")
        continue;
      plan.push_back(text);
    end
    $fclose(handle);

    if (case_words.size() != meta["words"] || case_beats.size() != meta["beats"]
        || plan.size() != meta["commands"]) begin
      fail($sformatf("case %s has %0d words, %0d beats and %0d commands, meta.txt says %0d, %0d and %0d",
                     case_name, case_words.size(), case_beats.size(), plan.size(), meta["words"],
                     meta["beats"], meta["commands"]));
      finish_run();
    end
    $display("case %s: %0d words, %0d report beats, %0d commands, instance %0d", case_name,
             case_words.size(), case_beats.size(), plan.size(), meta["instance_id"]);
  endtask

  // SEGMENTS
  // Every reset starts a segment. Its expected beats are the next ones of
  // reports.hex, and those that have not moved when the next reset comes are
  // dropped.
  beat_t expected[$];
  int    segment = -1;
  int    segment_beats_moved = 0;
  int    segment_reports = 0;
  int    dropped_beats = 0;
  int    last_word_cycle[int];               // report in segment: cycle of its packet's last word
  int    last_beat_cycle[int];               // report in segment: cycle of its last beat
  bit    ready_low_seen[int];                // report in segment: rpt_tready low while it was due
  int    latency_figure = -1;
  int    interval_figure = -1;

  // MONITOR
  // Inputs change at the falling edge and every port is sampled at the
  // rising one.
  int    first_reset_cycle = -1;
  int    reset_cycle = -1;                   // cycle 0 of the reset in progress
  bit    in_reset = 1'b0;
  word_t chain_history[2];
  bit    waiting = 1'b0;
  beat_t waiting_beat;
  bit    in_report = 1'b0;
  int    atoms_due = 0;
  int    position = 0;
  int    report_p = 0;
  int    report_k = 0;
  bit    presented_checked = 1'b0;
  int    beats_moved = 0;

  function automatic void check_framing(logic last, logic [31:0] data);
    if (!in_report) begin
      if (!data[31] || data[2:0] != 3'd0 || last)
        fail($sformatf("beat %0b_%08h where a header was due", last, data));
      in_report = 1'b1;
      atoms_due = int'(data[15:13]) + 1;
      report_p = int'(data[23:20]) + 1;
      report_k = atoms_due;
      position = 0;
    end else begin
      if (data[31] || data[30:20] != 11'd0 || int'(data[19:17]) != position
          || last != (position == atoms_due - 1))
        fail($sformatf("beat %0b_%08h where atom %0d of %0d was due", last, data, position, atoms_due));
      position++;
      if (position == atoms_due)
        in_report = 1'b0;
    end
  endfunction

  // Latency counts from the cycle after the packet's last word, with the
  // engine idle before it and rpt_tready high. The interval counts between
  // the last beats of two reports whose second packet was complete first.
  function automatic void report_ended(int number);
    int latency;
    int interval;
    last_beat_cycle[number] = cycle;
    if (report_p != 16 || report_k != 8 || ready_low_seen.exists(number) || !last_word_cycle.exists(number))
      return;
    if (number == 0 || (last_beat_cycle.exists(number - 1) && last_beat_cycle[number - 1] < last_word_cycle[number])) begin
      latency = cycle - last_word_cycle[number] - 1;
      $display("report %0d of segment %0d: latency %0d cycles", number, segment, latency);
      if (latency > latency_figure)
        latency_figure = latency;
      if (latency > LATENCY_BOUND)
        fail($sformatf("latency %0d cycles exceeds %0d", latency, LATENCY_BOUND));
    end else if (last_beat_cycle.exists(number - 1) && !ready_low_seen.exists(number - 1)) begin
      interval = cycle - last_beat_cycle[number - 1];
      $display("report %0d of segment %0d: interval %0d cycles", number, segment, interval);
      if (interval > interval_figure)
        interval_figure = interval;
      if (interval > REPORT_BOUND)
        fail($sformatf("report interval %0d cycles exceeds %0d", interval, REPORT_BOUND));
    end
  endfunction

  function automatic void take_beat(logic last, logic [31:0] data);
    beat_t want;
    if (expected.size() == 0) begin
      fail($sformatf("beat %0b_%08h, none expected", last, data));
    end else begin
      want = expected.pop_front();
      if ({last, data} !== want)
        fail($sformatf("beat %0b_%08h of report %0d, segment %0d, expected %0b_%08h", last, data,
                       segment_reports, segment, want[32], want[31:0]));
    end
    check_framing(last, data);
    beats_moved++;
    segment_beats_moved++;
    if (last) begin
      report_ended(segment_reports);
      segment_reports++;
    end
  endfunction

  always @(posedge clk) begin
    word_t chain_in;
    bit    reset_low;
    bit    judged;

    chain_in = {chain_in_valid, chain_in_last, chain_in_tag, chain_in_data};
    reset_low = rst_n === 1'b0;

    // chain
    if (cycle >= 2 && {chain_out_valid, chain_out_last, chain_out_tag, chain_out_data} !== chain_history[1])
      fail($sformatf("chain output %018h, input of two cycles earlier %018h",
                     {chain_out_valid, chain_out_last, chain_out_tag, chain_out_data}, chain_history[1]));
    chain_history[1] = chain_history[0];
    chain_history[0] = chain_in;

    // report stream
    if (reset_low && rpt_tvalid !== 1'b0)
      fail($sformatf("rpt_tvalid %b while rst_n is low", rpt_tvalid));
    judged = first_reset_cycle >= 0 && cycle >= first_reset_cycle + RESET_ENTRY + 1;
    if (judged) begin
      if ($isunknown({rpt_tvalid, rpt_tlast}))
        fail($sformatf("rpt_tvalid %b or rpt_tlast %b unknown", rpt_tvalid, rpt_tlast));
      else if (rpt_tvalid && $isunknown(rpt_tdata))
        fail("rpt_tdata unknown while rpt_tvalid");
    end
    if (judged && !reset_low) begin

      if (waiting && (rpt_tvalid !== 1'b1 || {rpt_tlast, rpt_tdata} !== waiting_beat))
        fail($sformatf("beat %0b_%08h changed before it moved: valid %0b, %0b_%08h", waiting_beat[32],
                       waiting_beat[31:0], rpt_tvalid, rpt_tlast, rpt_tdata));

      // A beat on offer must be the next one due, whether it moves now or later.
      if (rpt_tvalid === 1'b1 && !presented_checked) begin
        presented_checked = 1'b1;
        if (expected.size() == 0)
          fail($sformatf("beat %0b_%08h offered, none expected", rpt_tlast, rpt_tdata));
        else if ({rpt_tlast, rpt_tdata} !== expected[0])
          fail($sformatf("beat %0b_%08h offered, expected %0b_%08h", rpt_tlast, rpt_tdata,
                         expected[0][32], expected[0][31:0]));
      end
      if (rpt_tvalid === 1'b1 && rpt_tready !== 1'b1)
        ready_low_seen[segment_reports] = 1'b1;

      waiting = rpt_tvalid === 1'b1 && rpt_tready !== 1'b1;
      waiting_beat = {rpt_tlast, rpt_tdata};
      if (rpt_tvalid === 1'b1 && rpt_tready === 1'b1) begin
        presented_checked = 1'b0;
        take_beat(rpt_tlast, rpt_tdata);
      end
    end else begin
      waiting = 1'b0;
      presented_checked = 1'b0;
    end

    if (area_bench_pkg::errors >= MAX_ERRORS)
      finish_run();
    cycle++;
    area_bench_pkg::cycle = cycle;
  end

  // STIMULUS
  string       ready_mode = "high";
  string       ready_override = "";
  logic [31:0] lfsr = 32'h2F6E_1D35;

  function automatic logic [31:0] random32();
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return lfsr;
  endfunction

  function automatic logic next_ready();
    case (ready_mode)
      "low":    return 1'b0;
      "random": return random32() % 3 != 0;
      default:  return 1'b1;
    endcase
  endfunction

  task automatic drive(word_t word);
    @(negedge clk);
    {chain_in_valid, chain_in_last, chain_in_tag, chain_in_data} = word;
    rpt_tready = next_ready();
  endtask

  function automatic word_t idle_word();
    logic [31:0] upper = random32();
    logic [31:0] lower = random32();
    logic [31:0] side = random32();
    return {1'b0, side[0], side[4:1], upper, lower};
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) drive(idle_word());
  endtask

  // The minimum reset, then the cycles until the internal reset ends. Every
  // cycle carries a word that would enable the instance for junk_group with
  // P = K = L = 1, or a word of that group with last set, so that a word taken
  // in reset shows as an unexpected report. rpt_tready stays low, so that
  // only the reset can clear a beat on offer.
  task automatic minimum_reset(int junk_group);
    word_t junk[2];
    junk[0] = {1'b1, 1'b1, 2'b10, 2'(meta["instance_id"]), 48'hA5A5_0000_0000, 16'(1 | (junk_group << 1))};
    junk[1] = {1'b1, 1'b1, 4'(junk_group), random32(), random32()};

    @(negedge clk);
    rst_n = 1'b0;
    {chain_in_valid, chain_in_last, chain_in_tag, chain_in_data} = junk[0];
    rpt_tready = 1'b0;
    reset_cycle = cycle;
    if (first_reset_cycle < 0)
      first_reset_cycle = cycle;
    in_reset = 1'b1;

    // the expectation of the cut segment ends here
    dropped_beats += expected.size();
    if (expected.size() != 0 || in_report)
      $display("reset at cycle %0d: %0d expected beats of segment %0d dropped", cycle,
               expected.size(), segment);
    expected.delete();
    in_report = 1'b0;

    for (int i = 1; i < RESET_CYCLES + RESET_EXIT; i++) begin
      if (i == RESET_ENTRY + 2 && !area_bench_pkg::settled) begin
        area_bench_pkg::settled = 1'b1;
        $asserton;
      end
      drive(junk[i % 2]);
      rpt_tready = 1'b0;
      if (i == RESET_CYCLES)
        rst_n = 1'b1;
    end
    in_reset = 1'b0;
  endtask

  task automatic await(string what, int target, int kind);
    int start = cycle;
    while ((kind == 0 && segment_reports < target) || (kind == 1 && segment_beats_moved < target)
           || (kind == 2 && rpt_tvalid !== 1'b1)) begin
      drive(idle_word());
      if (cycle - start > WAIT_BOUND) begin
        fail($sformatf("watchdog: %s %0d not reached after %0d cycles", what, target, WAIT_BOUND));
        finish_run();
      end
    end
  endtask

  task automatic run_plan();
    foreach (plan[line]) begin
      string command;
      int    first;
      int    second;
      int    third;
      int    fields;
      fields = $sscanf(plan[line], "%s %d %d %d", command, first, second, third);
      case (command)
        "reset": begin
          minimum_reset(first);
        end
        "segment": begin
          segment++;
          segment_beats_moved = 0;
          segment_reports = 0;
          last_word_cycle.delete();
          last_beat_cycle.delete();
          ready_low_seen.delete();
          if (case_beats.size() < first) begin
            fail($sformatf("segment %0d needs %0d beats, %0d left", segment, first, case_beats.size()));
            finish_run();
          end
          repeat (first)
            expected.push_back(case_beats.pop_front());
        end
        "ready": begin
          // +ready=random turns the plan's high phases into random ones
          ready_mode = first_word(plan[line]);
          if (ready_mode == "high" && ready_override != "")
            ready_mode = ready_override;
        end
        "send": begin
          if (first + second > case_words.size()) begin
            fail({"plan sends past the end of words.hex: ", plan[line]});
            finish_run();
          end
          for (int i = first; i < first + second; i++)
            drive(case_words[i]);
          if (third >= 0)
            last_word_cycle[third] = cycle - 1;
        end
        "idle": idle(first);
        "idle_random": idle(first + int'(random32() % (second - first + 1)));
        "await": await("report count", first, 0);
        "await_beats": await("beat count", first, 1);
        "await_valid": await("rpt_tvalid", 1, 2);
        "end": begin
          int start = cycle;
          while (expected.size() != 0) begin
            drive(idle_word());
            if (cycle - start > WAIT_BOUND) begin
              fail($sformatf("watchdog: %0d expected beats never came", expected.size()));
              finish_run();
            end
          end
        end
        default: begin
          fail({"unknown plan command: ", plan[line]});
          finish_run();
        end
      endcase
    end
  endtask

  function automatic string first_word(string text);
    string command;
    string word;
    void'($sscanf(text, "%s %s", command, word));
    return word;
  endfunction

  initial begin
    int seed;
    int start;

    // The design's own assertions hold only once a reset has acted, and the
    // run may start from random register contents.
    $assertoff;

    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case=NAME given");
      finish_run();
    end
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed))
      lfsr = lfsr ^ (32'(seed) * 32'h9E37_79B9);
    if ($value$plusargs("ready=%s", ready_override) && ready_override != "random" && ready_override != "high") begin
      fail({"+ready must be high or random, not ", ready_override});
      finish_run();
    end
    load_case();
    instance_id = 2'(meta["instance_id"]);

    // bound checks
    #0;
    $display("bound checks: memory %0d of %0d, requester %0d of %0d", area_bench_pkg::memory_checks,
             MEMORY_CHECKS, area_bench_pkg::requester_checks, REQUEST_CHECKS);
    if (area_bench_pkg::memory_checks != MEMORY_CHECKS)
      fail("the memory checks are not bound to every macro");
    if (area_bench_pkg::requester_checks != REQUEST_CHECKS && area_bench_pkg::requester_checks != 0)
      fail("the requester checks are bound to only part of the design");

    drive(idle_word());
    run_plan();

    // nothing more may come
    start = cycle;
    repeat (TAIL_CYCLES) drive(idle_word());
    if (in_report)
      fail("run ended inside a report");
    if (case_beats.size() != 0)
      fail($sformatf("%0d beats of reports.hex belong to no segment", case_beats.size()));

    $display("%0d beats moved, %0d dropped at resets, %0d cycles; %0d residual writes, %0d rewrite pairs at the banks",
             beats_moved, dropped_beats, cycle, area_bench_pkg::residual_writes, area_bench_pkg::rewrite_pairs);
    if (latency_figure >= 0)
      $display("FIGURE latency_cycles %0d", latency_figure);
    if (interval_figure >= 0)
      $display("FIGURE report_cycles %0d", interval_figure);
    finish_run();
  end

endmodule
