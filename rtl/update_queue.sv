// Update queue, configuration registers and the training command to the partitions.
module update_queue #(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic update_valid,
  output logic update_ready,
  input  logic [15:0] update_addr,
  input  logic [127:0] update_hist,
  input  logic [7:0] update_branch,
  input  logic [7:0] update_taken,
  input  logic [31:0] update_snapshot,
  input  logic [4:0][7:0] train_done,     // banks 0 to 3, then fusion
  input  logic [4:0] train_idle,
  output logic predict_enable,
  output logic [3:0] segment_enable,
  output logic [8:0] key,
  output logic [8:0] key_next,            // key after this edge
  output logic train_valid,
  output logic [2:0] train_tag,
  output logic [3:0][8:0] train_index,
  output logic [2:0] train_select,        // {h1, h2, A[5]}
  output logic [1:0] train_choice_select, // A[6:5]
  output logic [8:0] train_a2,
  output logic [6:0] train_findex,
  output logic [7:0] train_branch,
  output logic [7:0] train_taken,
  output logic [7:0] train_choice,
  output logic [7:0] train_pred,
  output logic [4:0] train_set,
  output logic train_enable,
  output logic [3:0] train_segment,
  output logic train_flush
);

  localparam int POINTER_BITS = 3;
  localparam int COUNT_BITS = 4;
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(DEPTH);

  typedef struct packed {
    logic [3:0][8:0] index;
    logic h1;
    logic h2;
    logic addr6;
    logic addr5;
    logic [8:0] a2;                       // configuration bits 8:0 in a packet
    logic [6:0] findex;                   // configuration bits 15:9 in a packet
    logic [7:0] choice;
    logic [7:0] pred;
    logic [4:0] set;
    logic [7:0] branch;
    logic [7:0] taken;
  } entry_t;

  entry_t incoming;
  entry_t entry [DEPTH];
  entry_t send_entry;
  entry_t command;
  logic incoming_packet;                  // configuration packets have no branch slot
  logic send_packet;
  logic [DEPTH-1:0] entry_load;
  logic [3:0][7:0] update_fold;

  logic accept;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] send;
  logic [COUNT_BITS-1:0] queue_count;     // entries in the queue
  logic [COUNT_BITS-1:0] sent_count;      // sent updates not yet retired
  logic [COUNT_BITS-1:0] kept_count;
  logic [2:0] send_tag;
  logic [2:0] retire_tag;
  logic [4:0][7:0] done;
  logic [4:0] head_done;

  logic unsent;
  logic send_queued;
  logic send_incoming;
  logic send_now;
  logic apply;
  logic packet_leave;
  logic retire;
  logic training_enable;
  logic flush_wait;                       // a flush packet has taken effect and waits for its walk
  logic walk;
  logic [7:0] walk_row;
  logic walk_next;

  // DECODE AT ENTRY
  assign incoming_packet = ~|update_branch;

  bank_index_fold u_update_fold (
    .hist(update_hist[127:2]),
    .fold(update_fold)
  );

  always_comb begin
    for (int k = 0; k < 4; k++)
      incoming.index[k] = update_snapshot[8:0] ^ {update_fold[k], 1'b0};
    incoming.h1 = update_hist[0];
    incoming.h2 = update_hist[1];
    incoming.addr6 = update_addr[6];
    incoming.addr5 = update_addr[5];
    incoming.a2 = incoming_packet ? update_addr[8:0] : update_snapshot[8:0];
    incoming.findex = incoming_packet ? update_addr[15:9] : update_snapshot[15:9];
    incoming.choice = update_snapshot[23:16];
    incoming.pred = update_snapshot[31:24];
    incoming.set = update_addr[9:5] ^ update_addr[14:10];
    incoming.branch = update_branch;
    incoming.taken = update_taken;
  end

  // QUEUE STORAGE
  assign accept = update_valid & update_ready & rst_n;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_load[i] = accept & (tail == POINTER_BITS'(i));

    entry_t row;

    always_ff @(posedge clk) begin
      if (entry_load[i])
        row <= incoming;
    end

    assign entry[i] = row;
  end

  assign send_entry = entry[send];
  assign send_packet = ~|send_entry.branch;

  // SEND, APPLY AND RETIRE
  // Everything older than the send pointer has been sent, so a packet there
  // is at the head of the queue once no sent update is outstanding.
  assign unsent = queue_count != sent_count;
  assign send_queued = unsent & ~send_packet;
  assign send_incoming = ~unsent & accept & ~incoming_packet;
  assign send_now = send_queued | send_incoming;
  assign command = unsent ? send_entry : incoming;
  assign apply = unsent & send_packet & (sent_count == 0) & ~flush_wait & (&train_idle);
  assign packet_leave = apply & ~send_entry.findex[6] | flush_wait & walk & (walk_row == 8'd255);

  // A report counts in the cycle it is driven.
  for (genvar p = 0; p < 5; p++) begin : g_head_done
    assign head_done[p] = done[p][retire_tag] | train_done[p][retire_tag];
  end

  assign retire = &head_done;

  // POINTERS AND COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      send <= '0;
      queue_count <= '0;
      sent_count <= '0;
      send_tag <= 3'd0;
      retire_tag <= 3'd0;
    end else begin
      if (accept)
        tail <= (tail == LAST) ? '0 : tail + 1'b1;
      if (send_now | packet_leave)
        send <= (send == LAST) ? '0 : send + 1'b1;
      queue_count <= queue_count + COUNT_BITS'(accept) - COUNT_BITS'(retire) - COUNT_BITS'(packet_leave);
      sent_count <= sent_count + COUNT_BITS'(send_now) - COUNT_BITS'(retire);
      if (send_now)
        send_tag <= send_tag + 1'b1;
      if (retire)
        retire_tag <= retire_tag + 1'b1;
    end
  end

  // DONE REPORTS
  for (genvar p = 0; p < 5; p++) begin : g_partition
    for (genvar t = 0; t < 8; t++) begin : g_tag
      logic reported;

      always_ff @(posedge clk) begin
        if (!rst_n)
          reported <= 1'b0;
        else if (retire & (retire_tag == 3'(t)))
          reported <= 1'b0;
        else if (train_done[p][t])
          reported <= 1'b1;
      end

      assign done[p][t] = reported;
    end
  end

  // CONFIGURATION REGISTERS
  assign key_next = apply ? {send_entry.findex[5:0], send_entry.a2[8:6]} : key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predict_enable <= 1'b1;
      training_enable <= 1'b1;
      segment_enable <= 4'b1111;
      key <= 9'd0;
      train_flush <= 1'b0;
      flush_wait <= 1'b0;
    end else begin
      if (apply) begin
        predict_enable <= send_entry.a2[0];
        training_enable <= send_entry.a2[1];
        segment_enable <= send_entry.a2[5:2];
        key <= key_next;
      end
      train_flush <= apply & send_entry.findex[6];
      if (apply & send_entry.findex[6])
        flush_wait <= 1'b1;
      else if (packet_leave)
        flush_wait <= 1'b0;
    end
  end

  // WALK TRACKING
  always_ff @(posedge clk) begin
    if (!rst_n | train_flush) begin
      walk <= 1'b1;
      walk_row <= 8'd0;
    end else if (walk) begin
      walk_row <= walk_row + 1'b1;
      if (walk_row == 8'd255)
        walk <= 1'b0;
    end
  end

  // READY
  // The pin handshake only selects between two precomputed room checks,
  // to keep the late update_valid input short.
  assign walk_next = train_flush | walk & (walk_row != 8'd255);
  assign kept_count = queue_count - COUNT_BITS'(retire) - COUNT_BITS'(packet_leave);

  always_ff @(posedge clk) begin
    if (!rst_n)
      update_ready <= 1'b0;
    else if (update_valid & update_ready)
      update_ready <= ~walk_next & (kept_count < FULL - 1'b1);
    else
      update_ready <= ~walk_next & (kept_count < FULL);
  end

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      train_valid <= 1'b0;
    else
      train_valid <= send_now;
  end

  always_ff @(posedge clk) begin
    if (send_now) begin
      train_tag <= send_tag;
      train_index <= command.index;
      train_select <= {command.h1, command.h2, command.addr5};
      train_choice_select <= {command.addr6, command.addr5};
      train_a2 <= command.a2;
      train_findex <= command.findex;
      train_branch <= command.branch;
      train_taken <= command.taken;
      train_choice <= command.choice;
      train_pred <= command.pred;
      train_set <= command.set;
      train_enable <= training_enable;
      train_segment <= segment_enable & {4{training_enable}};
    end
  end

endmodule
