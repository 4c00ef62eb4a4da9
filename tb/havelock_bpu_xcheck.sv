`timescale 1ns/1ps

module havelock_bpu_xcheck;

  // LIMITS
  localparam int  MAX_CYCLES = 200000;
  localparam int  SHOWN      = 10;     // unknown outputs printed in full
  localparam real PERIOD_NS  = 1.0666;
  localparam real DRIVE_AT   = 0.25;   // fractions of the period after an edge
  localparam real CHECK_AT   = 0.90;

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

  // TRACE
  logic [455:0] stimulus [0:MAX_CYCLES-1];
  logic [31:0]  info [0:3];

  string  test_name;
  integer cycles;
  integer limit;
  integer cycle;
  integer checked;
  integer unknown;
  integer first_unknown;
  integer first_low;
  reg     idle_x;

  task fail_now(input string reason);
    begin
      $display("XCHECK FAIL: %0s", reason);
      $finish;
      wait (1'b0);
    end
  endtask

  task show(input string signal, input string value);
    begin
      unknown = unknown + 1;
      if (first_unknown < 0)
        first_unknown = cycle;
      if (unknown <= SHOWN)
        $display("UNKNOWN cycle %0d %0s %0s", cycle, signal, value);
    end
  endtask

  // Every output that the specification defines after reset, in every
  // cycle after the first reset edge, which comes two edges after the first
  // edge that samples rst_n low.
  task check_outputs;
    begin
      checked = checked + 1;
      if ($isunknown(update_ready))
        show("update_ready", $sformatf("%b", update_ready));
      if ($isunknown(pred_valid))
        show("pred_valid", $sformatf("%b", pred_valid));
      if ($isunknown(pred_taken))
        show("pred_taken", $sformatf("%b", pred_taken));
      if ($isunknown(pred_slot))
        show("pred_slot", $sformatf("%b", pred_slot));
      if ($isunknown(pred_snapshot))
        show("pred_snapshot", $sformatf("%b", pred_snapshot));
    end
  endtask

  // With +idle_x the fields of an idle port are driven unknown, to show
  // that nothing reads them.
  task apply(input integer index);
    begin
      {rst_n, fetch_valid, fetch_addr,
       redirect_valid, redirect_addr, redirect_hist,
       update_valid, update_addr, update_hist,
       update_branch, update_taken, update_snapshot} = stimulus[index][451:0];
      if (idle_x && fetch_valid !== 1'b1)
        fetch_addr = 'x;
      if (idle_x && redirect_valid !== 1'b1) begin
        redirect_addr = 'x;
        redirect_hist = 'x;
      end
      if (idle_x && update_valid !== 1'b1) begin
        update_addr = 'x;
        update_hist = 'x;
        update_branch = 'x;
        update_taken = 'x;
        update_snapshot = 'x;
      end
    end
  endtask

  // RUN
  initial begin
    clk            = 1'b0;
    rst_n          = 1'b0;
    fetch_valid    = 1'b0;
    redirect_valid = 1'b0;
    update_valid   = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 12'd0;
    checked        = 0;
    unknown        = 0;
    first_unknown  = -1;
    first_low      = -1;
    idle_x         = $test$plusargs("idle_x");

    if (!$value$plusargs("test=%s", test_name))
      fail_now("no +test=NAME");
    $readmemh({"tests/cases/", test_name, ".info.hex"}, info);
    if ($isunknown(info[0]))
      fail_now("no info file for the test");
    cycles = info[0];
    if (cycles < 3 || cycles > MAX_CYCLES)
      fail_now("trace length outside 3 to MAX_CYCLES");

    // $readmemh leaves missing lines unknown, which would reach the design
    // as unknown inputs, so every line used must be whole.
    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stimulus, 0, cycles - 1);
    if ($value$plusargs("cycles=%d", limit) && limit >= 3 && limit < cycles)
      cycles = limit;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1)
      if ($isunknown(stimulus[cycle]))
        fail_now("stimulus line missing or unreadable");
    if (stimulus[0][451] !== 1'b0)
      fail_now("the trace does not start in reset");

    $display("test %0s, %0d cycles", test_name, cycles);

    // FIRST EDGE
    apply(0);
    #(PERIOD_NS * 0.5) clk = 1'b1;
    if (rst_n === 1'b0)
      first_low = 0;

    // LATER CYCLES
    for (cycle = 1; cycle < cycles; cycle = cycle + 1) begin
      #(PERIOD_NS * DRIVE_AT);
      apply(cycle);
      #(PERIOD_NS * (0.5 - DRIVE_AT)) clk = 1'b0;
      #(PERIOD_NS * (CHECK_AT - 0.5));
      if (first_low >= 0 && cycle > first_low + 2)
        check_outputs();
      #(PERIOD_NS * (1.0 - CHECK_AT)) clk = 1'b1;
      if (rst_n === 1'b0 && first_low < 0)
        first_low = cycle;
    end

    $display("%0d cycles checked, %0d unknown outputs", checked, unknown);
    if (unknown > 0) begin
      $display("first unknown output in cycle %0d", first_unknown);
      fail_now("unknown output after reset");
    end
    if (checked != cycles - first_low - 3)
      fail_now("not every cycle after the first reset edge was checked");
    $display("XCHECK PASS");
    $finish;
  end

endmodule
