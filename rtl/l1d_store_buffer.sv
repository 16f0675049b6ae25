module l1d_store_buffer #(
  parameter int WAYS = 8,
  parameter int DEPTH = 4,
  localparam int SET_BITS = $clog2(256 / WAYS),
  localparam int WAY_BITS = $clog2(WAYS),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // store that passed S3
  input  logic                  insert_valid,
  input  logic                  insert_tx,
  input  logic [SET_BITS-1:0]   insert_set,
  input  logic [WAY_BITS-1:0]   insert_way,
  input  logic [1:0]            insert_beat,
  input  logic [3:0]            insert_bank_enable,
  input  logic [255:0]          insert_data,

  // oldest pending entry, written when drain_enable
  input  logic                  drain_enable,
  output logic                  drain_valid,
  output logic [SET_BITS-1:0]   drain_set,
  output logic [WAY_BITS-1:0]   drain_way,
  output logic [1:0]            drain_beat,
  output logic [3:0]            drain_bank_enable,
  output logic [255:0]          drain_data,

  // forwarding to the access in S3
  input  logic [SET_BITS-1:0]   forward_set,
  input  logic [WAY_BITS-1:0]   forward_way,
  input  logic [1:0]            forward_beat,
  output logic [3:0]            forward_bank_valid,
  output logic [255:0]          forward_data,

  // pending stores of a line about to be read out or refilled
  input  logic [SET_BITS-1:0]   conflict_set,
  input  logic [WAY_BITS-1:0]   conflict_way,
  output logic                  conflict,

  input  logic                  commit_clear,
  input  logic                  abort_rollback,

  output logic [COUNT_BITS-1:0] pending_count
);

  localparam int ENTRY_BITS = SET_BITS + WAY_BITS + 2 + 4 + 256;

  typedef struct packed {
    logic [SET_BITS-1:0] set;
    logic [WAY_BITS-1:0] way;
    logic [1:0]          beat;
    logic [3:0]          bank_enable;
    logic [255:0]        data;
  } entry_t;

  // pending: not yet written; written: written in the last cycle, still forwarded
  logic [DEPTH-1:0]            pending_q;
  logic [DEPTH-1:0]            written_q;
  logic [DEPTH-1:0]            tx_q;
  logic [DEPTH-1:0][DEPTH-1:0] older_q;
  entry_t [DEPTH-1:0]          entry_q;

  logic [DEPTH-1:0]            insert_slot;
  logic [DEPTH-1:0]            drain_slot_q;
  logic [DEPTH-1:0]            visible;
  logic [DEPTH-1:0]            pending_d;
  logic [DEPTH-1:0]            written_d;
  logic [DEPTH-1:0]            tx_d;
  logic [DEPTH-1:0][DEPTH-1:0] older_d;

  assign visible = pending_q | written_q;

  // insertion slot: lowest entry that is free or only forwarding this cycle
  always_comb begin
    insert_slot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!pending_q[i]) insert_slot = DEPTH'(1) << i;
    end
  end

  // oldest pending entry, found a cycle ahead so that the write data select comes from flops
  function automatic logic [DEPTH-1:0] oldest(input logic [DEPTH-1:0] pending,
                                              input logic [DEPTH-1:0][DEPTH-1:0] older);
    logic [DEPTH-1:0] result;
    for (int i = 0; i < DEPTH; i++) begin
      logic older_pending;
      older_pending = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i && pending[j] && older[j][i]) older_pending = 1'b1;
      end
      result[i] = pending[i] && !older_pending;
    end
    return result;
  endfunction

  assign drain_valid = |pending_q;

  always_comb begin
    drain_set = '0;
    drain_way = '0;
    drain_beat = '0;
    drain_bank_enable = '0;
    drain_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (drain_slot_q[i]) begin
        drain_set = drain_set | entry_q[i].set;
        drain_way = drain_way | entry_q[i].way;
        drain_beat = drain_beat | entry_q[i].beat;
        drain_bank_enable = drain_bank_enable | entry_q[i].bank_enable;
        drain_data = drain_data | entry_q[i].data;
      end
    end
  end

  // forwarding: youngest visible entry of the block, bank by bank
  always_comb begin
    logic [DEPTH-1:0] block_match;
    for (int i = 0; i < DEPTH; i++) begin
      block_match[i] = visible[i] && entry_q[i].set == forward_set && entry_q[i].way == forward_way
                       && entry_q[i].beat == forward_beat;
    end

    forward_bank_valid = '0;
    forward_data = '0;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        logic younger_match;
        younger_match = 1'b0;
        for (int j = 0; j < DEPTH; j++) begin
          if (j != i && block_match[j] && entry_q[j].bank_enable[b] && older_q[i][j]) younger_match = 1'b1;
        end
        if (block_match[i] && entry_q[i].bank_enable[b] && !younger_match) begin
          forward_bank_valid[b] = 1'b1;
          forward_data[64*b +: 64] = forward_data[64*b +: 64] | entry_q[i].data[64*b +: 64];
        end
      end
    end
  end

  always_comb begin
    conflict = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (pending_q[i] && entry_q[i].set == conflict_set && entry_q[i].way == conflict_way) conflict = 1'b1;
    end
  end

  always_comb begin
    pending_count = '0;
    for (int i = 0; i < DEPTH; i++) pending_count = pending_count + COUNT_BITS'(pending_q[i]);
  end


  // control
  always_comb begin
    pending_d = pending_q;
    written_d = written_q;
    tx_d = tx_q;
    older_d = older_q;
    for (int i = 0; i < DEPTH; i++) begin
      if (insert_valid && insert_slot[i]) begin
        pending_d[i] = 1'b1;
        written_d[i] = 1'b0;
        tx_d[i] = insert_tx;
        for (int j = 0; j < DEPTH; j++) begin
          older_d[i][j] = 1'b0;
          if (j != i) older_d[j][i] = 1'b1;
        end
      end else if (drain_enable && drain_slot_q[i]) begin
        pending_d[i] = 1'b0;
        written_d[i] = !(abort_rollback && tx_q[i]);
      end else begin
        written_d[i] = 1'b0;
        if (abort_rollback && tx_q[i]) pending_d[i] = 1'b0;
      end

      if (abort_rollback || commit_clear) begin
        if (!(insert_valid && insert_slot[i])) tx_d[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      written_q <= '0;
      tx_q <= '0;
      older_q <= '0;
      drain_slot_q <= '0;
    end else begin
      pending_q <= pending_d;
      written_q <= written_d;
      tx_q <= tx_d;
      older_q <= older_d;
      drain_slot_q <= oldest(pending_d, older_d);
    end
  end

  // S1 admits a store only with room for it
  always_ff @(posedge clk) begin
    if (rst_n && insert_valid) assert (|insert_slot);
    if (rst_n) assert (drain_slot_q == oldest(pending_q, older_q));
  end

  // entry contents
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    entry_t insert_entry;

    assign insert_entry.set = insert_set;
    assign insert_entry.way = insert_way;
    assign insert_entry.beat = insert_beat;
    assign insert_entry.bank_enable = insert_bank_enable;
    assign insert_entry.data = insert_data;

    l1d_gated_register #(.WIDTH(ENTRY_BITS)) u_entry (
      .clk        (clk),
      .test_enable(test_enable),
      .enable     (insert_valid && insert_slot[i]),
      .d          (insert_entry),
      .q          (entry_q[i])
    );
  end

endmodule
