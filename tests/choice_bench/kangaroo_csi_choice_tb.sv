`timescale 1ns/1ps
module kangaroo_csi_choice_tb;

  localparam int RESET_CYCLES  = 8;       // minimum rst_n low time
  localparam int RESET_EXIT    = 4;       // rst_n high to the first word taken
  localparam int LATENCY_BOUND = 40960;   // 49,152/N + 8 x (3,072/N + 512) at N = 2
  localparam int TAIL_CYCLES   = 256;
  localparam int MAX_ERRORS    = 20;

  typedef logic [69:0] word_t;            // valid, last, tag, data
  typedef logic [32:0] beat_t;            // last, data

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
  int errors = 0;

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

  // CASE FILES
  string case_root = "tests/cases";
  string case_name;
  word_t case_words[$];
  beat_t expected[$];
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
    if (!meta.exists("instance_id") || !meta.exists("words") || !meta.exists("beats")) begin
      fail({folder, "/meta.txt lacks instance_id, words or beats"});
      finish_run();
    end

    read_hex({folder, "/words.hex"}, 70, lines);
    foreach (lines[i])
      case_words.push_back(lines[i]);
    lines.delete();
    read_hex({folder, "/reports.hex"}, 33, lines);
    foreach (lines[i])
      expected.push_back(lines[i][32:0]);

    if (case_words.size() != meta["words"] || expected.size() != meta["beats"]) begin
      fail($sformatf("case %s has %0d words and %0d beats, meta.txt says %0d and %0d", case_name,
                     case_words.size(), expected.size(), meta["words"], meta["beats"]));
      finish_run();
    end
    $display("case %s: %0d lines, %0d report beats, instance %0d", case_name, case_words.size(),
             expected.size(), meta["instance_id"]);
  endtask

  // MONITOR
  // Inputs change at the falling edge and every port is sampled at the
  // rising one.
  int    cycle = 0;
  int    judged_from = -1;
  word_t chain_history[2];
  bit    waiting = 1'b0;
  beat_t waiting_beat;
  bit    in_report = 1'b0;
  int    atoms_due = 0;
  int    position = 0;
  int    beats_moved = 0;
  int    reports_seen = 0;

  function automatic void check_beat(logic last, logic [31:0] data);
    beat_t want;

    // content
    if (expected.size() == 0) begin
      fail($sformatf("beat %0b_%08h, none expected", last, data));
    end else begin
      want = expected.pop_front();
      if ({last, data} !== want)
        fail($sformatf("beat %0b_%08h of report %0d, expected %0b_%08h", last, data, reports_seen,
                       want[32], want[31:0]));
    end

    // framing
    if (!in_report) begin
      if (!data[31] || data[2:0] != 3'd0 || last)
        fail($sformatf("beat %0b_%08h where a header was due", last, data));
      in_report = 1'b1;
      atoms_due = int'(data[15:13]) + 1;
      position = 0;
    end else begin
      if (data[31] || data[30:20] != 11'd0 || int'(data[19:17]) != position
          || last != (position == atoms_due - 1))
        fail($sformatf("beat %0b_%08h where atom %0d of %0d was due", last, data, position, atoms_due));
      position++;
      if (position == atoms_due) begin
        in_report = 1'b0;
        reports_seen++;
      end
    end
  endfunction

  always @(posedge clk) begin
    word_t chain_in;
    chain_in = {chain_in_valid, chain_in_last, chain_in_tag, chain_in_data};

    if (cycle >= 2 && {chain_out_valid, chain_out_last, chain_out_tag, chain_out_data} !== chain_history[1])
      fail($sformatf("chain output %018h, input of two cycles earlier %018h",
                     {chain_out_valid, chain_out_last, chain_out_tag, chain_out_data}, chain_history[1]));
    chain_history[1] = chain_history[0];
    chain_history[0] = chain_in;

    if (judged_from >= 0 && cycle >= judged_from) begin
      if ($isunknown(rpt_tvalid))
        fail("rpt_tvalid unknown");
      else if (rpt_tvalid && $isunknown({rpt_tlast, rpt_tdata}))
        fail("rpt_tdata or rpt_tlast unknown while rpt_tvalid");

      if (waiting && (rpt_tvalid !== 1'b1 || {rpt_tlast, rpt_tdata} !== waiting_beat))
        fail($sformatf("beat %0b_%08h changed before it moved: valid %0b, %0b_%08h", waiting_beat[32],
                       waiting_beat[31:0], rpt_tvalid, rpt_tlast, rpt_tdata));
      waiting = rpt_tvalid === 1'b1 && rpt_tready !== 1'b1;
      waiting_beat = {rpt_tlast, rpt_tdata};

      if (rpt_tvalid === 1'b1 && rpt_tready === 1'b1) begin
        beats_moved++;
        check_beat(rpt_tlast, rpt_tdata);
      end
    end

    cycle++;
  end

  // STIMULUS
  bit          random_ready = 1'b0;
  logic [31:0] lfsr = 32'h6C07_8965;

  function automatic logic next_ready();
    if (!random_ready)
      return 1'b1;
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return lfsr[3:0] > 4'd4;
  endfunction

  task automatic drive(word_t word);
    @(negedge clk);
    {chain_in_valid, chain_in_last, chain_in_tag, chain_in_data} = word;
    rpt_tready = next_ready();
  endtask

  initial begin
    string ready;
    int    ended;

    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case=NAME given");
      finish_run();
    end
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("ready=%s", ready)) begin
      if (ready == "random")
        random_ready = 1'b1;
      else if (ready != "high") begin
        fail({"+ready must be high or random, not ", ready});
        finish_run();
      end
    end
    load_case();
    instance_id = 2'(meta["instance_id"]);

    // power-up reset, then the case once the internal reset has ended
    rst_n = 1'b0;
    repeat (RESET_CYCLES) drive('0);
    rst_n = 1'b1;
    repeat (RESET_EXIT) drive('0);
    judged_from = cycle + 1;

    foreach (case_words[i])
      drive(case_words[i]);

    // Two reports can still be due after the last line, each within the
    // latency bound at N = 2 of the one before.
    ended = cycle;
    while (expected.size() != 0) begin
      drive('0);
      if (cycle - ended > 2 * LATENCY_BOUND) begin
        fail($sformatf("watchdog: %0d expected beats never came", expected.size()));
        finish_run();
      end
    end

    repeat (TAIL_CYCLES) drive('0);
    if (in_report)
      fail("run ended inside a report");
    $display("%0d beats moved, %0d reports, %0d cycles", beats_moved, reports_seen, cycle);
    finish_run();
  end

endmodule
