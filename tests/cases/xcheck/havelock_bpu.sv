// Stand-in of the top whose first-taken slot register is never reset.
module havelock_bpu (
  input  logic clk,
  input  logic rst_n,
  input  logic fetch_valid,
  input  logic [47:0] fetch_addr,
  output logic pred_valid,
  output logic [7:0] pred_taken,
  output logic [2:0] pred_slot,
  output logic [31:0] pred_snapshot,
  input  logic redirect_valid,
  input  logic [47:0] redirect_addr,
  input  logic [127:0] redirect_hist,
  input  logic update_valid,
  output logic update_ready,
  input  logic [47:0] update_addr,
  input  logic [127:0] update_hist,
  input  logic [7:0] update_branch,
  input  logic [7:0] update_taken,
  input  logic [31:0] update_snapshot,
  input  logic scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
      pred_taken <= '0;
      pred_snapshot <= '0;
      update_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pred_valid) begin
      pred_slot <= pred_taken[2:0];
    end
  end

  assign scan_out = '0;

endmodule
