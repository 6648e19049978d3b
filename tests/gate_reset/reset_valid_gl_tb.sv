`timescale 1ns/1fs
module reset_valid_gl_tb;

  localparam realtime CLOCK_SETTLE    = 2.000;   // first rising edge of clk
  localparam realtime PACKER_REQUIRED = 0.480;   // output budget 450 ps and setup uncertainty 30 ps
  localparam realtime PACKER_OUTPUT   = 0.050;   // clock to output of the packer's rpt_tready register
  localparam realtime EDGE_GUARD      = 0.010;   // beyond setup and hold of the synchronizer
  localparam realtime VALID_GUARD     = 0.002;
  localparam realtime ARC_TOLERANCE   = 0.001;
  localparam realtime TIMER_TOLERANCE = 0.001;
  localparam int      RESET_CYCLES    = 10;
  localparam int      RESET_EXIT      = 8;
  localparam int      BEAT_TIMEOUT    = 20000;
  localparam int      MAX_WORDS       = 4096;

  // SWEEPS
  // Clocked: B as a fraction of the driving register's limit. Asynchronous:
  // the fall of rst_n before the synchronizer's own clock edge, in ps.
  localparam int  CLOCKED_POINTS = 4;
  localparam real CLOCKED_SHARE [CLOCKED_POINTS] = '{0.1, 0.4, 0.7, 1.0};
  localparam int  LATE_POINTS = 9;
  localparam real LATE_BEFORE_PS [LATE_POINTS] = '{760.0, 700.0, 620.0, 520.0, 420.0, 320.0, 220.0, 120.0, 40.0};

  // SETTINGS
  // A driving register's limit of 0 stands for the mean clock arrival, the
  // condition at 1.0 GHz.
  realtime period = 1.0;
  realtime clock_start = CLOCK_SETTLE;
  realtime driver_limit;
  real     period_ps = 1000.0;
  real     driver_ps = 0.0;
  string   sdf_file;
  string   corner = "?";
  string   case_root = "tests/cases";
  string   case_name = "r1";
  real     mean_arrival_ps;
  real     sync_setup_ps;
  real     timer_arc_ps;
  real     timer_sync_arrival_ps;
  realtime mean_arrival;
  realtime sync_setup;

  // CLOCKS
  // packer_clk is clk at the mean arrival, the clock of the packer and of
  // the register that drives rst_n in the clocked case. required_strobe
  // rises at the packer's required time of its next edge.
  logic clk = 1'b0;
  logic packer_clk = 1'b0;
  logic required_strobe = 1'b0;
  int   cycle = -1;

  initial begin
    if (!$value$plusargs("period_ps=%f", period_ps) || !$value$plusargs("driver_ps=%f", driver_ps)
        || period_ps <= 0.0 || driver_ps < 0.0)
      $fatal(1, "missing or wrong +period_ps or +driver_ps");
    period = period_ps / 1000.0;
    // The netlist settles from its start before the first rising edge. At
    // 833 ps the clock gates' enables missed their setup at an edge 500 ps
    // after the start.
    #(clock_start - period / 2);
    forever #(period / 2) clk = ~clk;
  end

  always @(posedge clk)
    cycle++;

  always @(clk)
    packer_clk <= #(mean_arrival) clk;

  always @(clk)
    required_strobe <= #(period + mean_arrival - PACKER_REQUIRED) clk;

  function automatic realtime edge_time(int index);
    return clock_start + index * period;
  endfunction

  function automatic realtime required_time(int index);
    return edge_time(index) + mean_arrival - PACKER_REQUIRED;
  endfunction

  // DUT
  logic        rst_n = 1'b0;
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

  wire sync_clock = dut.\u_reset.u_sync.sync_stage1$_DFF_P_ .CLK;
  wire sync_data  = dut.\u_reset.u_sync.sync_stage1$_DFF_P_ .D;
  wire sync_qn    = dut.\u_reset.u_sync.sync_stage1$_DFF_P_ .QN;

  // RESULTS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %.3f ns: %s", $realtime, message);
  endfunction

  function automatic real ps(realtime time_ns);
    return time_ns * 1000.0;
  endfunction

  function automatic string edge_name(int offset);
    if (offset == 0)
      return "E0";
    return $sformatf("E0%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  // PACKER
  // The packer's own registers: rpt_tready, and in the clocked case rst_n,
  // both launched at its clock edge.
  logic    tready_next = 1'b0;
  logic    reset_register_on = 1'b0;
  realtime reset_register_delay = 0.0;

  always @(posedge packer_clk) begin
    rpt_tready <= #(PACKER_OUTPUT) tready_next;
    if (reset_register_on)
      rst_n <= #(reset_register_delay) 1'b0;
  end

  // What the packer sees at its required time before edge index.
  logic valid_at_required [int];
  logic tready_at_required [int];

  always @(posedge required_strobe) begin
    valid_at_required[cycle + 1] = rpt_tvalid;
    tready_at_required[cycle + 1] = rpt_tready;
  end

  // SYNCHRONIZER
  // Edge index is the clk edge that an edge at the first stage belongs to.
  // Its QN just before the next edge tells what that edge sampled.
  realtime sync_edge [int];
  logic    sync_sampled_low [int];

  always @(posedge sync_clock) begin
    sync_edge[cycle] = $realtime;
    sync_sampled_low[cycle - 1] = sync_qn;
  end

  // EVENTS AFTER A FALL OF RST_N
  realtime watch_from = 1.0e9;
  realtime reset_fall = -1.0;
  realtime data_fall = -1.0;
  realtime valid_fall = -1.0;
  realtime valid_rise = -1.0;

  always @(negedge rst_n)
    if ($realtime >= watch_from && reset_fall < 0)
      reset_fall = $realtime;

  always @(sync_data)
    if ($realtime >= watch_from && data_fall < 0 && sync_data === 1'b0)
      data_fall = $realtime;

  always @(rpt_tvalid) begin
    if ($realtime >= watch_from && valid_fall < 0 && rpt_tvalid === 1'b0)
      valid_fall = $realtime;
    else if (valid_fall >= 0 && valid_rise < 0 && rpt_tvalid !== 1'b0)
      valid_rise = $realtime;
  end

  task automatic arm_watch();
    watch_from = $realtime;
    reset_fall = -1.0;
    data_fall = -1.0;
    valid_fall = -1.0;
    valid_rise = -1.0;
  endtask

  // CASE FILE
  logic [71:0] words [MAX_WORDS];
  int          word_count = -1;

  task automatic load_case();
    string key;
    int    value;
    int    handle = $fopen({case_root, "/", case_name, "/meta.txt"}, "r");
    if (handle == 0)
      $fatal(1, "cannot read %s/%s/meta.txt", case_root, case_name);
    while ($fscanf(handle, "%s %d", key, value) == 2) begin
      if (key == "instance_id")
        instance_id = 2'(value);
      else if (key == "words")
        word_count = value;
    end
    $fclose(handle);
    if (word_count < 1 || word_count > MAX_WORDS)
      $fatal(1, "case %s: %0d words", case_name, word_count);
    for (int i = 0; i < MAX_WORDS; i++)
      words[i] = 'x;
    $readmemh({case_root, "/", case_name, "/words.hex"}, words, 0, word_count - 1);
    for (int i = 0; i < word_count; i++)
      if ($isunknown(words[i][69:0]))
        $fatal(1, "case %s: line %0d not read", case_name, i);
  endtask

  // STATE WITH A WAITING BEAT
  // A reset of the minimum length or more, the case's chain words one a
  // cycle, and rpt_tready low until the first beat stands at the pin. Inputs
  // change at the falling edge of clk.
  logic [31:0] waiting_beat;

  task automatic prepare_beat(output bit ready);
    int waited = 0;
    ready = 1'b0;
    reset_register_on = 1'b0;
    tready_next = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_EXIT) @(negedge clk);
    for (int i = 0; i < word_count; i++) begin
      {chain_in_valid, chain_in_last, chain_in_tag, chain_in_data} = words[i][69:0];
      @(negedge clk);
    end
    {chain_in_valid, chain_in_last, chain_in_tag, chain_in_data} = '0;
    while (rpt_tvalid !== 1'b1) begin
      @(negedge clk);
      if (++waited > BEAT_TIMEOUT) begin
        fail($sformatf("no report beat %0d cycles after the case's last word", BEAT_TIMEOUT));
        return;
      end
    end
    waiting_beat = rpt_tdata;
    repeat (3) @(negedge clk);
    if (rpt_tvalid !== 1'b1 || rpt_tready !== 1'b0 || rpt_tdata !== waiting_beat) begin
      fail("the report beat did not wait for rpt_tready");
      return;
    end
    ready = 1'b1;
  endtask

  // PREDICTION
  // The first edge at or after index whose sampling point the fall at the
  // synchronizer's D pin meets, or -1 where the fall lies within setup and
  // hold of an edge.
  function automatic int predicted_edge(int index, realtime data_at, realtime arrival);
    for (int k = index; k < index + 4; k++) begin
      realtime clock_edge = edge_time(k) + arrival;
      if (data_at < clock_edge - sync_setup - EDGE_GUARD)
        return k;
      if (data_at <= clock_edge + EDGE_GUARD)
        return -1;
    end
    return -1;
  endfunction

  function automatic int observed_edge(int index);
    for (int k = index; k < index + 4; k++)
      if (sync_sampled_low.exists(k) && sync_sampled_low[k] === 1'b1)
        return k;
    return -1;
  endfunction

  // ONE RESET
  // E0 is the clk edge after which the fall is launched or placed. The
  // outcome is read four cycles later, with rst_n still low.
  realtime arc_reference = -1.0;
  realtime sync_path_reference = -1.0;
  realtime sync_arrival = -1.0;

  typedef struct {
    bit      valid;
    int      expected_edge;
    int      edge_seen;
    int      edge_predicted;
    bit      low_in_time;
    bit      low_predicted;
    realtime arc;
    realtime sync_path;
    realtime margin;
  } outcome_t;

  task automatic settle_and_read(int e0, output outcome_t outcome);
    realtime required;
    outcome = '{default: 0};
    outcome.expected_edge = e0;
    wait (cycle == e0 + 4);
    @(negedge clk);

    if (reset_fall < 0 || data_fall < 0) begin
      fail("rst_n never reached the synchronizer");
      return;
    end
    if (valid_fall < 0) begin
      fail($sformatf("rpt_tvalid still high %.1f ps after rst_n fell", ps($realtime - reset_fall)));
      outcome.arc = -1.0;
    end else begin
      outcome.arc = valid_fall - reset_fall;
    end
    if (valid_rise >= 0)
      fail($sformatf("rpt_tvalid rose again %.1f ps after rst_n fell", ps(valid_rise - reset_fall)));
    outcome.sync_path = data_fall - reset_fall;
    if (sync_arrival < 0)
      sync_arrival = sync_edge[e0 - 2] - edge_time(e0 - 2);
    if (sync_path_reference < 0)
      sync_path_reference = outcome.sync_path;
    if (arc_reference < 0 && outcome.arc >= 0)
      arc_reference = outcome.arc;

    if (sync_sampled_low[e0 - 2] !== 1'b0)
      fail($sformatf("the synchronizer sampled rst_n low before edge %0d", e0 - 1));
    outcome.edge_seen = observed_edge(e0 - 1);
    outcome.edge_predicted = predicted_edge(e0 - 1, data_fall, sync_arrival);
    if (outcome.edge_seen < 0 || outcome.edge_predicted < 0) begin
      fail($sformatf("no clear cycle 0: seen %0d, predicted %0d", outcome.edge_seen, outcome.edge_predicted));
      return;
    end

    required = required_time(outcome.edge_seen);
    outcome.low_in_time = valid_at_required[outcome.edge_seen] === 1'b0;
    outcome.margin = valid_fall >= 0 ? required - valid_fall : -1.0e3;
    if (arc_reference < 0) begin
      fail("no rst_n to rpt_tvalid arc measured");
      return;
    end
    if ((reset_fall + arc_reference - required_time(outcome.edge_predicted)) ** 2 < VALID_GUARD ** 2) begin
      fail("rpt_tvalid falls within 2 ps of the packer's required time");
      return;
    end
    outcome.low_predicted = reset_fall + arc_reference < required_time(outcome.edge_predicted);
    outcome.valid = 1'b1;
  endtask

  task automatic clocked_reset(realtime launch_delay, output outcome_t outcome);
    int e0;
    arm_watch();
    e0 = cycle + 3;
    do @(posedge packer_clk); while (cycle != e0 - 2);
    #(PACKER_OUTPUT);
    reset_register_delay = launch_delay;
    reset_register_on = 1'b1;
    tready_next = 1'b1;
    @(posedge packer_clk);
    #(PACKER_OUTPUT);
    reset_register_on = 1'b0;
    settle_and_read(e0, outcome);
  endtask

  task automatic late_reset(realtime before_edge, output outcome_t outcome);
    int      e0;
    realtime fall;
    arm_watch();
    e0 = cycle + 3;
    fall = edge_time(e0) + sync_arrival - before_edge;
    do @(posedge packer_clk); while (cycle != e0 - 2);
    #(PACKER_OUTPUT);
    tready_next = 1'b1;
    #(fall - $realtime);
    rst_n = 1'b0;
    settle_and_read(e0, outcome);
  endtask

  // RUN
  initial begin
    bit       ready;
    outcome_t outcome;
    int       clocked_errors;
    int       late_errors;
    real      window_first;
    real      window_last;
    real      window_low;
    real      window_high;
    string    inside_points;

    if (!$value$plusargs("sdf=%s", sdf_file))
      $fatal(1, "no +sdf=FILE");
    void'($value$plusargs("corner=%s", corner));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("case=%s", case_name));
    if (!$value$plusargs("mean_arrival_ps=%f", mean_arrival_ps)
        || !$value$plusargs("sync_setup_ps=%f", sync_setup_ps)
        || !$value$plusargs("timer_arc_ps=%f", timer_arc_ps)
        || !$value$plusargs("timer_sync_arrival_ps=%f", timer_sync_arrival_ps))
      $fatal(1, "missing +mean_arrival_ps, +sync_setup_ps, +timer_arc_ps or +timer_sync_arrival_ps");
    mean_arrival = mean_arrival_ps / 1000.0;
    sync_setup = sync_setup_ps / 1000.0;
    driver_limit = driver_ps > 0.0 ? driver_ps / 1000.0 : mean_arrival;
    window_first = -1.0;
    window_last = -1.0;
    inside_points = "";
    $sdf_annotate(sdf_file, dut, , , "MAXIMUM");
    load_case();
    $display("corner %s: mean clock arrival %.1f ps, case %s with %0d words", corner, mean_arrival_ps,
             case_name, word_count);
    $display("corner %s: period %.1f ps, driving register within %.1f ps of its clock", corner, period_ps,
             ps(driver_limit));

    // CLOCKED RESET
    // rst_n from a register at the mean arrival, falling B after its clock,
    // with B up to the driving register's limit: the synchronizer takes the
    // next edge and rpt_tvalid is low at the packer's required time for it.
    clocked_errors = errors;
    for (int i = 0; i < CLOCKED_POINTS; i++) begin
      realtime launch;
      int      errors_before;
      launch = driver_limit * CLOCKED_SHARE[i];
      errors_before = errors;
      prepare_beat(ready);
      if (!ready)
        break;
      clocked_reset(launch, outcome);
      if (!outcome.valid)
        continue;
      if (outcome.edge_seen != outcome.expected_edge)
        fail($sformatf("clocked B %.1f ps: cycle 0 at edge %0d, the launch edge is %0d", ps(launch),
                       outcome.edge_seen, outcome.expected_edge - 1));
      if (outcome.edge_seen != outcome.edge_predicted)
        fail($sformatf("clocked B %.1f ps: cycle 0 at edge %0d, predicted %0d", ps(launch),
                       outcome.edge_seen, outcome.edge_predicted));
      if (!outcome.low_in_time)
        fail($sformatf("clocked B %.1f ps: rpt_tvalid high at the packer's required time of cycle 0", ps(launch)));
      if ((outcome.arc - arc_reference) ** 2 > ARC_TOLERANCE ** 2)
        fail($sformatf("clocked B %.1f ps: arc %.1f ps, first measured %.1f ps", ps(launch), ps(outcome.arc),
                       ps(arc_reference)));
      $display("point clocked B=%.1fps beat=%08h cycle0=%s predicted=%s arc=%.1fps low_at_required=%0d margin=%.1fps %s",
               ps(launch), waiting_beat, edge_name(outcome.edge_seen - outcome.expected_edge),
               edge_name(outcome.edge_predicted - outcome.expected_edge), ps(outcome.arc), outcome.low_in_time,
               ps(outcome.margin), errors == errors_before ? "ok" : "FAIL");
    end
    clocked_errors = errors - clocked_errors;
    if (arc_reference >= 0 && (arc_reference - timer_arc_ps / 1000.0) ** 2 > TIMER_TOLERANCE ** 2) begin
      fail($sformatf("arc %.1f ps against %.1f ps in the timer: the delays were not annotated as written",
                     ps(arc_reference), timer_arc_ps));
      clocked_errors++;
    end
    if (sync_arrival >= 0 && (sync_arrival - timer_sync_arrival_ps / 1000.0) ** 2 > TIMER_TOLERANCE ** 2) begin
      fail($sformatf("synchronizer clock at %.1f ps against %.1f ps in the timer", ps(sync_arrival),
                     timer_sync_arrival_ps));
      clocked_errors++;
    end
    $display("%s clocked corner=%s points=%0d arc_ps=%.1f sync_clock_ps=%.1f",
             clocked_errors == 0 ? "PASS" : "FAIL", corner, CLOCKED_POINTS, ps(arc_reference), ps(sync_arrival));

    // LATE ASYNCHRONOUS RESET
    // rst_n falls at a set time before the synchronizer's clock edge. The
    // outcome must match the prediction from the arc and the synchronizer
    // path measured above.
    late_errors = errors;
    for (int i = 0; i < LATE_POINTS && arc_reference >= 0; i++) begin
      realtime before_edge;
      int      errors_before;
      before_edge = LATE_BEFORE_PS[i] / 1000.0;
      errors_before = errors;
      if (sync_path_reference - before_edge > -sync_setup - EDGE_GUARD
          && sync_path_reference - before_edge <= EDGE_GUARD) begin
        $display("point late before=%.0fps skipped: the fall reaches the synchronizer within its setup and hold",
                 LATE_BEFORE_PS[i]);
        continue;
      end
      prepare_beat(ready);
      if (!ready)
        break;
      late_reset(before_edge, outcome);
      if (!outcome.valid)
        continue;
      if (outcome.edge_seen != outcome.edge_predicted)
        fail($sformatf("late %.0f ps: cycle 0 at edge %0d, predicted %0d", LATE_BEFORE_PS[i],
                       outcome.edge_seen, outcome.edge_predicted));
      if (outcome.low_in_time != outcome.low_predicted)
        fail($sformatf("late %.0f ps: rpt_tvalid %s at the packer's required time, predicted %s",
                       LATE_BEFORE_PS[i], outcome.low_in_time ? "low" : "high",
                       outcome.low_predicted ? "low" : "high"));
      if ((outcome.arc - arc_reference) ** 2 > ARC_TOLERANCE ** 2)
        fail($sformatf("late %.0f ps: arc %.1f ps, first measured %.1f ps", LATE_BEFORE_PS[i], ps(outcome.arc),
                       ps(arc_reference)));
      if (outcome.edge_seen == outcome.expected_edge && !outcome.low_in_time) begin
        inside_points = {inside_points, $sformatf(" %.0f", LATE_BEFORE_PS[i])};
        if (window_first < 0 || LATE_BEFORE_PS[i] < window_first)
          window_first = LATE_BEFORE_PS[i];
        if (LATE_BEFORE_PS[i] > window_last)
          window_last = LATE_BEFORE_PS[i];
      end
      $display("point late before=%.0fps beat=%08h cycle0=%s predicted=%s low_at_required=%0d predicted=%0d tready=%0d margin=%.1fps %s",
               LATE_BEFORE_PS[i], waiting_beat, edge_name(outcome.edge_seen - outcome.expected_edge),
               edge_name(outcome.edge_predicted - outcome.expected_edge), outcome.low_in_time, outcome.low_predicted,
               tready_at_required[outcome.edge_seen], ps(outcome.margin), errors == errors_before ? "ok" : "FAIL");
    end
    if (arc_reference < 0)
      fail("late asynchronous case not run: no arc measured");
    late_errors = errors - late_errors;

    // The window in which the synchronizer takes the edge while rpt_tvalid
    // is still high at the packer's required time, counted back from the
    // synchronizer's edge.
    window_low = ps(sync_path_reference + sync_setup);
    window_high = ps(arc_reference + PACKER_REQUIRED + sync_arrival - mean_arrival);
    $display("window corner=%s predicted %.1f to %.1f ps before the synchronizer's edge; points inside:%s; found %.0f to %.0f ps",
             corner, window_low, window_high, inside_points == "" ? " none" : inside_points, window_first, window_last);
    $display("%s late_async corner=%s points=%0d window_ps=%.1f..%.1f sync_path_ps=%.1f",
             late_errors == 0 ? "PASS" : "FAIL", corner, LATE_POINTS, window_low, window_high,
             ps(sync_path_reference));

    if (errors == 0) begin
      $display("GATE RESET PASS corner=%s", corner);
      $finish;
    end
    $display("GATE RESET FAIL corner=%s errors=%0d", corner, errors);
    $fatal(1, "gate-level reset cases failed");
  end

  // WATCHDOG
  initial begin
    @(posedge clk);
    #(period * 200000);
    $display("GATE RESET FAIL corner=%s watchdog", corner);
    $fatal(1, "watchdog");
  end

endmodule
