// Havelock-BPU top: history, index folding, update queue and the five partitions.
module havelock_bpu #(
  parameter int UPDATE_QUEUE_DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic fetch_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] fetch_addr,         // bits 1:0 lie below the slot
  /* verilator lint_on UNUSEDSIGNAL */
  output logic pred_valid,
  output logic [7:0] pred_taken,
  output logic [2:0] pred_slot,
  output logic [31:0] pred_snapshot,
  input  logic redirect_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] redirect_addr,      // only the block address is used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] redirect_hist,
  input  logic update_valid,
  output logic update_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] update_addr,        // bits 47:16 are needed by neither updates nor packets
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] update_hist,
  input  logic [7:0] update_branch,
  input  logic [7:0] update_taken,
  input  logic [31:0] update_snapshot,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,            // bits 11:10 feed the top chains, stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  // RESET
  // rst_n is registered beside the pin once for each partition and once for
  // the top, and again at the entry of every level, so that each level
  // spreads its reset over a cycle of its own. The pin registers are kept
  // apart so that synthesis does not merge them into one net.
  logic [5:0] reset_pin_n;                // banks 0 to 3, fusion, top
  logic reset_n;                          // the top's entry register

  for (genvar k = 0; k < 6; k++) begin : pin_copy
    (* keep *)
    always_ff @(posedge clk) begin
      reset_pin_n[k] <= rst_n;
    end
  end

  always_ff @(posedge clk) begin
    reset_n <= reset_pin_n[5];
  end

  // FETCH SIDE
  logic fetch_take;
  logic fetch_parity;
  logic fetch_redirect;
  logic lookup_read;
  logic lookup_entry;
  logic [3:0][8:0] lookup_index;
  logic lookup_hist_bank;
  logic lookup_hist;
  logic [8:0] lookup_a2;
  logic [4:0] lookup_set;
  logic [6:0] lookup_fold;
  logic lookup_taken;
  logic [3:0][31:0] lookup_select;
  logic [3:0] lookup_valid;

  // UPDATE SIDE
  logic predict_enable;
  logic [3:0] segment_enable;
  logic [8:0] key;
  logic [8:0] key_next;
  logic train_valid;
  logic [2:0] train_tag;
  logic [3:0][8:0] train_index;
  logic [2:0] train_select;
  logic [1:0] train_choice_select;
  logic [8:0] train_a2;
  logic [6:0] train_findex;
  logic [7:0] train_branch;
  logic [7:0] train_taken;
  logic [7:0] train_choice;
  logic [7:0] train_pred;
  logic [4:0] train_set;
  logic train_enable;
  logic [3:0] train_segment;
  logic train_flush;
  logic [3:0][1:0] train_seg_valid;
  logic [3:0][5:0] train_seg_tag;
  logic [3:0][15:0] train_seg_bits;
  logic [4:0][7:0] train_done;
  logic [4:0] train_idle;

  fetch_history u_fetch_history (
    .clk(clk),
    .rst_n(reset_n),
    .fetch_valid(fetch_valid),
    .fetch_addr(fetch_addr[47:5]),
    .redirect_valid(redirect_valid),
    .redirect_addr(redirect_addr[47:5]),
    .redirect_hist(redirect_hist),
    .key(key),
    .key_next(key_next),
    .lookup_taken(lookup_taken),
    .fetch_take(fetch_take),
    .fetch_parity(fetch_parity),
    .fetch_redirect(fetch_redirect),
    .lookup_read(lookup_read),
    .lookup_entry(lookup_entry),
    .lookup_index(lookup_index),
    .lookup_hist_bank(lookup_hist_bank),
    .lookup_hist(lookup_hist),
    .lookup_a2(lookup_a2),
    .lookup_set(lookup_set),
    .lookup_fold(lookup_fold)
  );

  update_queue #(
    .DEPTH(UPDATE_QUEUE_DEPTH)
  ) u_update_queue (
    .clk(clk),
    .rst_n(reset_n),
    .update_valid(update_valid),
    .update_ready(update_ready),
    .update_addr(update_addr[15:0]),
    .update_hist(update_hist),
    .update_branch(update_branch),
    .update_taken(update_taken),
    .update_snapshot(update_snapshot),
    .train_done(train_done),
    .train_idle(train_idle),
    .predict_enable(predict_enable),
    .segment_enable(segment_enable),
    .key(key),
    .key_next(key_next),
    .train_valid(train_valid),
    .train_tag(train_tag),
    .train_index(train_index),
    .train_select(train_select),
    .train_choice_select(train_choice_select),
    .train_a2(train_a2),
    .train_findex(train_findex),
    .train_branch(train_branch),
    .train_taken(train_taken),
    .train_choice(train_choice),
    .train_pred(train_pred),
    .train_set(train_set),
    .train_enable(train_enable),
    .train_segment(train_segment),
    .train_flush(train_flush)
  );

  // SEGMENT BANKS
  seg_bank u_seg_bank0 (
    .clk(clk),
    .rst_n(reset_pin_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .fetch_valid(fetch_take),
    .fetch_parity(fetch_parity),
    .fetch_addr5(fetch_addr[5]),
    .lookup_read(lookup_read),
    .lookup_entry(lookup_entry),
    .lookup_index(lookup_index[0]),
    .lookup_hist(lookup_hist_bank),
    .lookup_select(lookup_select[0]),
    .lookup_valid(lookup_valid[0]),
    .train_valid(train_valid),
    .train_tag(train_tag),
    .train_index(train_index[0]),
    .train_select(train_select),
    .train_branch(train_branch),
    .train_taken(train_taken),
    .train_choice(train_choice),
    .train_enable(train_segment[0]),
    .train_flush(train_flush),
    .train_seg_valid(train_seg_valid[0]),
    .train_seg_tag(train_seg_tag[0]),
    .train_seg_bits(train_seg_bits[0]),
    .train_done(train_done[0]),
    .train_idle(train_idle[0])
  );

  seg_bank u_seg_bank1 (
    .clk(clk),
    .rst_n(reset_pin_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .fetch_valid(fetch_take),
    .fetch_parity(fetch_parity),
    .fetch_addr5(fetch_addr[5]),
    .lookup_read(lookup_read),
    .lookup_entry(lookup_entry),
    .lookup_index(lookup_index[1]),
    .lookup_hist(lookup_hist_bank),
    .lookup_select(lookup_select[1]),
    .lookup_valid(lookup_valid[1]),
    .train_valid(train_valid),
    .train_tag(train_tag),
    .train_index(train_index[1]),
    .train_select(train_select),
    .train_branch(train_branch),
    .train_taken(train_taken),
    .train_choice(train_choice),
    .train_enable(train_segment[1]),
    .train_flush(train_flush),
    .train_seg_valid(train_seg_valid[1]),
    .train_seg_tag(train_seg_tag[1]),
    .train_seg_bits(train_seg_bits[1]),
    .train_done(train_done[1]),
    .train_idle(train_idle[1])
  );

  seg_bank u_seg_bank2 (
    .clk(clk),
    .rst_n(reset_pin_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .fetch_valid(fetch_take),
    .fetch_parity(fetch_parity),
    .fetch_addr5(fetch_addr[5]),
    .lookup_read(lookup_read),
    .lookup_entry(lookup_entry),
    .lookup_index(lookup_index[2]),
    .lookup_hist(lookup_hist_bank),
    .lookup_select(lookup_select[2]),
    .lookup_valid(lookup_valid[2]),
    .train_valid(train_valid),
    .train_tag(train_tag),
    .train_index(train_index[2]),
    .train_select(train_select),
    .train_branch(train_branch),
    .train_taken(train_taken),
    .train_choice(train_choice),
    .train_enable(train_segment[2]),
    .train_flush(train_flush),
    .train_seg_valid(train_seg_valid[2]),
    .train_seg_tag(train_seg_tag[2]),
    .train_seg_bits(train_seg_bits[2]),
    .train_done(train_done[2]),
    .train_idle(train_idle[2])
  );

  seg_bank u_seg_bank3 (
    .clk(clk),
    .rst_n(reset_pin_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .fetch_valid(fetch_take),
    .fetch_parity(fetch_parity),
    .fetch_addr5(fetch_addr[5]),
    .lookup_read(lookup_read),
    .lookup_entry(lookup_entry),
    .lookup_index(lookup_index[3]),
    .lookup_hist(lookup_hist_bank),
    .lookup_select(lookup_select[3]),
    .lookup_valid(lookup_valid[3]),
    .train_valid(train_valid),
    .train_tag(train_tag),
    .train_index(train_index[3]),
    .train_select(train_select),
    .train_branch(train_branch),
    .train_taken(train_taken),
    .train_choice(train_choice),
    .train_enable(train_segment[3]),
    .train_flush(train_flush),
    .train_seg_valid(train_seg_valid[3]),
    .train_seg_tag(train_seg_tag[3]),
    .train_seg_bits(train_seg_bits[3]),
    .train_done(train_done[3]),
    .train_idle(train_idle[3])
  );

  // FUSION
  fusion u_fusion (
    .clk(clk),
    .rst_n(reset_pin_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .fetch_valid(fetch_take),
    .fetch_parity(fetch_parity),
    .fetch_addr(fetch_addr[6:2]),
    .fetch_redirect(fetch_redirect),
    .lookup_read(lookup_read),
    .lookup_entry(lookup_entry),
    .lookup_a2(lookup_a2),
    .lookup_set(lookup_set),
    .lookup_fold(lookup_fold),
    .lookup_hist(lookup_hist),
    .lookup_enable(predict_enable),
    .lookup_segment(segment_enable),
    .lookup_select0(lookup_select[0]),
    .lookup_select1(lookup_select[1]),
    .lookup_select2(lookup_select[2]),
    .lookup_select3(lookup_select[3]),
    .lookup_valid(lookup_valid),
    .lookup_taken(lookup_taken),
    .lookup_pred_valid(pred_valid),
    .lookup_pred_taken(pred_taken),
    .lookup_pred_slot(pred_slot),
    .lookup_pred_snapshot(pred_snapshot),
    .train_valid(train_valid),
    .train_tag(train_tag),
    .train_a2(train_a2),
    .train_findex(train_findex),
    .train_select(train_choice_select),
    .train_branch(train_branch),
    .train_taken(train_taken),
    .train_choice(train_choice),
    .train_pred(train_pred),
    .train_set(train_set),
    .train_enable(train_enable),
    .train_segment(train_segment),
    .train_flush(train_flush),
    .train_seg_valid0(train_seg_valid[0]),
    .train_seg_valid1(train_seg_valid[1]),
    .train_seg_valid2(train_seg_valid[2]),
    .train_seg_valid3(train_seg_valid[3]),
    .train_seg_tag0(train_seg_tag[0]),
    .train_seg_tag1(train_seg_tag[1]),
    .train_seg_tag2(train_seg_tag[2]),
    .train_seg_tag3(train_seg_tag[3]),
    .train_seg_bits0(train_seg_bits[0]),
    .train_seg_bits1(train_seg_bits[1]),
    .train_seg_bits2(train_seg_bits[2]),
    .train_seg_bits3(train_seg_bits[3]),
    .train_done(train_done[4]),
    .train_idle(train_idle[4])
  );

  // TOP SCAN CHAINS
  assign scan_out[11:10] = 2'b00;

endmodule
