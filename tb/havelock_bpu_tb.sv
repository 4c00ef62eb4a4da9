`timescale 1ns/1ps

module havelock_bpu_tb;

  // LIMITS
  localparam int  MAX_CYCLES      = 200000;
  localparam int  SHOWN           = 10;     // failures printed in full
  localparam int  WATCHDOG_MARGIN = 200;    // cycles past the trace
  localparam int  WALK_CYCLES     = 256;
  localparam real SETTLED_AT      = 0.10;   // fractions of the period after an edge
  localparam real DRIVE_AT        = 0.25;
  localparam real CHECK_AT        = 0.90;

  // A full queue gets a free place only when its head retires. In one
  // interleave a waiting update access displaces the prediction once the
  // wait counter reads 16, so a paid access costs at most 17 cycles. Each
  // queued update needs at most one read and one write there, and a
  // displacement may serve a younger update first, so the slowest bank
  // interleave finishes all D updates within 2 * D * 17 cycles and the
  // fusion interleave, which trains only after the bank bits are back,
  // within as many again. Send, arrival, bank bits, the done report, its
  // register in the top, the retire and the accepting edge add 8 edges.
  localparam int  UPDATE_QUEUE_DEPTH = 8;
  localparam int  UPDATE_GAP_BOUND   = 2 * (2 * UPDATE_QUEUE_DEPTH * 17) + 8;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic         fetch_valid;
  logic [47:0]  fetch_addr;
  logic         pred_valid;
  logic [7:0]   pred_taken;
  logic [2:0]   pred_slot;
  logic [31:0]  pred_snapshot;
  logic         redirect_valid;
  logic [47:0]  redirect_addr;
  logic [127:0] redirect_hist;
  logic         update_valid;
  logic         update_ready;
  logic [47:0]  update_addr;
  logic [127:0] update_hist;
  logic [7:0]   update_branch;
  logic [7:0]   update_taken;
  logic [31:0]  update_snapshot;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  havelock_bpu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .fetch_valid     (fetch_valid),
    .fetch_addr      (fetch_addr),
    .pred_valid      (pred_valid),
    .pred_taken      (pred_taken),
    .pred_slot       (pred_slot),
    .pred_snapshot   (pred_snapshot),
    .redirect_valid  (redirect_valid),
    .redirect_addr   (redirect_addr),
    .redirect_hist   (redirect_hist),
    .update_valid    (update_valid),
    .update_ready    (update_ready),
    .update_addr     (update_addr),
    .update_hist     (update_hist),
    .update_branch   (update_branch),
    .update_taken    (update_taken),
    .update_snapshot (update_snapshot),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // TRACES
  logic [455:0] stimulus [MAX_CYCLES];
  logic [47:0]  expected [MAX_CYCLES];
  logic [31:0]  info [4];

  string test_name;
  real   period_ns;
  int    cycles;
  int    window_start;
  int    window_end;
  int    write_permille;

  // RESULTS
  int mismatches;
  int mismatch_cycles;
  int first_mismatch;
  int violations;
  int predicted;
  int accepted;

  // EDGE HISTORY
  // The block acts on rst_n two edges after sampling it, so an edge is a
  // reset edge when the edge two earlier sampled rst_n low.
  bit [1:0]   pin_sampled;     // the last two edges have passed, bit 1 the older
  bit [1:0]   pin_low;         // and sampled rst_n low
  bit         reset_edge;      // the coming edge is a reset edge
  bit         live;            // the coming edge is known not to be one
  bit         reset_seen;      // some reset edge has passed
  bit         reset_previous;  // the previous edge was a reset edge
  bit         redirect_previous;
  bit         fetch_previous;
  bit         fetch_before;    // two edges back
  logic [2:0] entry_previous;
  logic [2:0] entry_before;
  int         walk_last;       // last cycle of the clear walk after reset
  bit         outputs_known;
  logic [43:0] outputs_previous;
  logic [44:0] outputs_settled;

  // UPDATE GAP IN THE LOOP TESTS
  bit loop_test;
  bit gap_armed;
  bit gap_stopped;
  int gap;
  int gap_worst;

  // UTILITIES
  // After $finish a Verilator process runs on to its next wait, so it is
  // parked here to keep any later line from printing.
  task automatic fail_now(input string reason);
    $display("BENCH FAIL: %s", reason);
    $finish;
    wait (1'b0);
  endtask

  function automatic bit is_hex(input byte character);
    return (character >= "0" && character <= "9") ||
           (character >= "a" && character <= "f") ||
           (character >= "A" && character <= "F");
  endfunction

  // Every line must hold exactly the word, because $readmemh skips a missing
  // file with a warning and reads stray characters as digits.
  task automatic check_file(input string path, input int digits, output int lines);
    int    file;
    string line;
    int    length;

    lines = 0;
    file = $fopen(path, "r");
    if (file == 0)
      fail_now($sformatf("cannot open %s", path));

    while ($fgets(line, file) > 0) begin
      length = line.len();
      while (length > 0 && (line[length-1] == "\n" || line[length-1] == "\r"))
        length--;
      if (length != digits)
        fail_now($sformatf("%s line %0d has %0d characters, not %0d hex digits", path, lines + 1, length, digits));
      for (int i = 0; i < length; i++)
        if (!is_hex(line[i]))
          fail_now($sformatf("%s line %0d is not hexadecimal", path, lines + 1));
      lines++;
    end
    $fclose(file);
  endtask

  function automatic logic [2:0] lowest_slot(input logic [7:0] taken);
    for (int slot = 0; slot < 8; slot++)
      if (taken[slot] === 1'b1)
        return slot[2:0];
    return 3'd0;
  endfunction

  task automatic mismatch(input int cycle, input string signal, input string want, input string seen);
    mismatches++;
    if (first_mismatch < 0)
      first_mismatch = cycle;
    if (mismatches <= SHOWN)
      $display("MISMATCH cycle %0d %s expected %s seen %s", cycle, signal, want, seen);
  endtask

  task automatic violation(input int cycle, input string rule, input string detail);
    violations++;
    if (violations <= SHOWN)
      $display("RULE %s cycle %0d: %s", rule, cycle, detail);
  endtask

  // LOAD
  task automatic load_traces();
    string stem;
    int    lines;

    stem = {"tests/cases/", test_name};

    check_file({stem, ".info.hex"}, 8, lines);
    if (lines != 4)
      fail_now($sformatf("%s.info.hex has %0d lines, not 4", stem, lines));
    $readmemh({stem, ".info.hex"}, info);
    cycles         = int'(info[0]);
    window_start   = int'(info[1]);
    window_end     = int'(info[2]);
    write_permille = int'(info[3]);

    if (cycles < 3 || cycles > MAX_CYCLES)
      fail_now($sformatf("trace length %0d is outside 3 to %0d", cycles, MAX_CYCLES));
    if (!(window_start == 0 && window_end == 0) && !(window_start < window_end && window_end <= cycles))
      fail_now($sformatf("window %0d to %0d does not fit %0d cycles", window_start, window_end, cycles));
    if (write_permille > 1000 || (window_end == 0 && write_permille != 0))
      fail_now($sformatf("write fraction %0d is not in thousandths of a window", write_permille));

    check_file({stem, ".stim.hex"}, 114, lines);
    if (lines != cycles)
      fail_now($sformatf("%s.stim.hex has %0d lines, not %0d", stem, lines, cycles));
    $readmemh({stem, ".stim.hex"}, stimulus, 0, cycles - 1);

    check_file({stem, ".exp.hex"}, 12, lines);
    if (lines != cycles)
      fail_now($sformatf("%s.exp.hex has %0d lines, not %0d", stem, lines, cycles));
    $readmemh({stem, ".exp.hex"}, expected, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (stimulus[cycle][455:452] != 4'b0)
        fail_now($sformatf("stimulus line %0d has its spare bits set", cycle));
      if (expected[cycle][46:45] != 2'b0)
        fail_now($sformatf("expected line %0d has its spare bits set", cycle));
    end
    if (stimulus[0][451] !== 1'b0 || stimulus[1][451] !== 1'b0)
      fail_now("the trace does not start with rst_n low for two cycles");
  endtask

  // DRIVE
  task automatic apply(input int cycle);
    {rst_n, fetch_valid, fetch_addr,
     redirect_valid, redirect_addr, redirect_hist,
     update_valid, update_addr, update_hist,
     update_branch, update_taken, update_snapshot} = stimulus[cycle][451:0];
  endtask

  // COMPARE WITH THE TRACE
  task automatic compare(input int cycle);
    logic [47:0] line;
    int          earlier;

    line = expected[cycle];
    if (line[47] !== 1'b1)
      return;
    if (!reset_seen)
      fail_now($sformatf("the trace checks cycle %0d before the first reset edge", cycle));

    earlier = mismatches;
    if (update_ready !== line[44])
      mismatch(cycle, "update_ready", $sformatf("%b", line[44]), $sformatf("%b", update_ready));
    if (pred_valid !== line[43])
      mismatch(cycle, "pred_valid", $sformatf("%b", line[43]), $sformatf("%b", pred_valid));
    if (pred_taken !== line[42:35])
      mismatch(cycle, "pred_taken", $sformatf("%h", line[42:35]), $sformatf("%h", pred_taken));
    if (pred_slot !== line[34:32])
      mismatch(cycle, "pred_slot", $sformatf("%0d", line[34:32]), $sformatf("%0d", pred_slot));
    if (pred_snapshot !== line[31:0])
      mismatch(cycle, "pred_snapshot", $sformatf("%h", line[31:0]), $sformatf("%h", pred_snapshot));
    if (mismatches != earlier)
      mismatch_cycles++;
  endtask

  // SPECIFICATION RULES
  task automatic check_rules(input int cycle);
    logic [7:0]  below;
    logic        due;
    logic [43:0] outputs;

    outputs = {pred_valid, pred_taken, pred_slot, pred_snapshot};

    if (reset_previous && (pred_valid !== 1'b0 || update_ready !== 1'b0))
      violation(cycle, "reset", $sformatf("pred_valid %b update_ready %b after a reset edge", pred_valid, update_ready));

    if (cycle <= walk_last && update_ready !== 1'b0)
      violation(cycle, "walk", $sformatf("update_ready %b in the clear walk, which ends with cycle %0d", update_ready, walk_last));

    due = fetch_before && !redirect_previous && !reset_previous;
    if (due && pred_valid !== 1'b1)
      violation(cycle, "schedule", $sformatf("pred_valid %b two cycles after a taken fetch", pred_valid));
    if (!due && pred_valid !== 1'b0)
      violation(cycle, "schedule", $sformatf("pred_valid %b with no prediction due", pred_valid));

    if (pred_slot !== lowest_slot(pred_taken))
      violation(cycle, "slot", $sformatf("pred_slot %0d with pred_taken %b", pred_slot, pred_taken));

    if (pred_valid === 1'b1 && fetch_before) begin
      below = (8'd1 << entry_before) - 8'd1;
      if ((pred_taken & below) !== 8'd0)
        violation(cycle, "entry", $sformatf("pred_taken %b has a slot below entry slot %0d", pred_taken, entry_before));
      if (pred_taken !== (pred_snapshot[31:24] & ~below))
        violation(cycle, "mask", $sformatf("pred_taken %b is not pred_dir %b cleared below slot %0d", pred_taken, pred_snapshot[31:24], entry_before));
    end

    // Outputs are compared with their values just after the edge, before
    // this cycle's inputs are driven, to catch a path from an input.
    if ({update_ready, outputs} !== outputs_settled)
      violation(cycle, "registered", $sformatf("outputs moved after the inputs were driven (%h to %h)", outputs_settled, {update_ready, outputs}));

    if (pred_valid === 1'b0 && !reset_previous && outputs_known && outputs[42:0] !== outputs_previous[42:0])
      violation(cycle, "hold", "prediction outputs changed in a cycle without a prediction");
  endtask

  // MEASUREMENT
  task automatic measure(input int cycle);
    if (cycle < window_start || cycle >= window_end)
      return;
    if (pred_valid === 1'b1)
      predicted++;
    if (update_valid && update_ready === 1'b1 && live)
      accepted++;
  endtask

  task automatic track_update_gap(input int cycle);
    if (!live) begin
      gap_armed   = 0;
      gap_stopped = 0;
      gap         = 0;
    end else if (!gap_armed && !gap_stopped) begin
      gap_armed = update_ready === 1'b1 && cycle > walk_last;
      gap = 0;
    end

    if (!gap_armed || !live || !update_valid)
      return;

    if (update_ready === 1'b1) begin
      // A flush starts another walk, which the bound does not cover.
      if (update_branch == 8'd0 && update_addr[15]) begin
        gap_armed   = 0;
        gap_stopped = 1;
        $display("note: update gap check stopped at cycle %0d by a flush packet", cycle);
      end
      gap = 0;
    end else begin
      gap++;
      if (gap > gap_worst)
        gap_worst = gap;
      if (gap == UPDATE_GAP_BOUND + 1)
        violation(cycle, "update_gap", $sformatf("%0d edges in a row refused an offered update", gap));
    end
  endtask

  // EDGE BOOKKEEPING
  task automatic record_edge(input int cycle);
    bit redirect_taken;

    redirect_taken = redirect_valid && live;

    fetch_before      = fetch_previous;
    entry_before      = entry_previous;
    fetch_previous    = fetch_valid && live && !redirect_taken && !redirect_previous;
    entry_previous    = fetch_addr[4:2];
    redirect_previous = redirect_taken;

    outputs_known    = reset_seen && live;
    outputs_previous = {pred_valid, pred_taken, pred_slot, pred_snapshot};

    reset_previous = reset_edge;
    if (reset_edge) begin
      reset_seen = 1;
      walk_last  = cycle + WALK_CYCLES;
    end

    pin_sampled = {pin_sampled[0], 1'b1};
    pin_low     = {pin_low[0], !rst_n};
  endtask

  task automatic finish_cycle(input int cycle);
    reset_edge = pin_sampled[1] && pin_low[1];
    live       = pin_sampled[1] && !pin_low[1];
    compare(cycle);
    if (reset_seen)
      check_rules(cycle);
    measure(cycle);
    if (loop_test && reset_seen)
      track_update_gap(cycle);
    record_edge(cycle);
  endtask

  // REPORT
  function automatic string ratio(input int count, input int total);
    int thousandths;

    thousandths = (count * 1000 + total / 2) / total;
    return $sformatf("%0d.%03d", thousandths / 1000, thousandths % 1000);
  endfunction

  task automatic report();
    if (window_end > 0) begin
      $display("FIGURE predictions_per_cycle %s", ratio(predicted, window_end - window_start));
      $display("FIGURE updates_per_cycle %s", ratio(accepted, window_end - window_start));
      $display("FIGURE write_fraction %s", ratio(write_permille, 1000));
    end
    if (loop_test)
      $display("longest refused stretch %0d edges, bound %0d", gap_worst, UPDATE_GAP_BOUND);

    if (mismatches > 0 || violations > 0) begin
      if (mismatches > 0)
        $display("%0d mismatches in %0d cycles, the first in cycle %0d", mismatches, mismatch_cycles, first_mismatch);
      fail_now($sformatf("test %s, %0d mismatches, %0d rule violations", test_name, mismatches, violations));
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Gate-level runs start every variable at random, so none is left to its
  // declaration.
  task automatic clear_state();
    mismatches        = 0;
    mismatch_cycles   = 0;
    first_mismatch    = -1;
    violations        = 0;
    predicted         = 0;
    accepted          = 0;
    pin_sampled       = 2'b00;
    pin_low           = 2'b00;
    reset_edge        = 0;
    live              = 0;
    reset_seen        = 0;
    reset_previous    = 0;
    redirect_previous = 0;
    fetch_previous    = 0;
    fetch_before      = 0;
    entry_previous    = 3'd0;
    entry_before      = 3'd0;
    walk_last         = -1;
    outputs_known     = 0;
    outputs_previous  = '0;
    outputs_settled   = '0;
    gap_armed         = 0;
    gap_stopped       = 0;
    gap               = 0;
    gap_worst         = 0;
  endtask

  // RUN
  initial begin
    clear_state();
    clk             = 1'b0;
    rst_n           = 1'b0;
    fetch_valid     = 1'b0;
    redirect_valid  = 1'b0;
    update_valid    = 1'b0;
    scan_en         = 1'b0;
    scan_in         = 12'd0;

    if (!$value$plusargs("test=%s", test_name))
      fail_now("no +test=NAME");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0666;
    if (period_ns <= 0.0)
      fail_now("+period_ns must be positive");
    loop_test = test_name == "loop_one" || test_name == "loop_two";

    load_traces();
    $display("test %s, %0d cycles, period %0.4f ns", test_name, cycles, period_ns);

    fork
      begin
        #(period_ns / 2.0);
        forever begin
          #(period_ns / 2.0) clk = 1'b1;
          #(period_ns / 2.0) clk = 1'b0;
        end
      end
      begin
        #((cycles + WATCHDOG_MARGIN) * period_ns);
        fail_now($sformatf("watchdog after %0d cycles", cycles + WATCHDOG_MARGIN));
      end
    join_none

    apply(0);
    #(period_ns * CHECK_AT);
    finish_cycle(0);

    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(period_ns * SETTLED_AT);
      outputs_settled = {update_ready, pred_valid, pred_taken, pred_slot, pred_snapshot};
      #(period_ns * (DRIVE_AT - SETTLED_AT));
      apply(cycle);
      #(period_ns * (CHECK_AT - DRIVE_AT));
      finish_cycle(cycle);
    end

    report();
  end

endmodule
