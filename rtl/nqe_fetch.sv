module nqe_fetch
  import nqe_pkg::*;
#(
  parameter int QUEUE_PAIRS = 64
) (
  input  logic                         clk,
  input  logic                         reset,

  input  logic [QUEUE_PAIRS-1:0]       fetch_eligible,
  input  logic [QUEUE_PAIRS-1:0]       sq_enabled,
  input  logic [QUEUE_PAIRS-1:0][11:0] tail_pointer,
  input  logic [QUEUE_PAIRS-1:0][11:0] fetch_pointer,
  input  logic [QUEUE_PAIRS-1:0][2:0]  slots_used,
  input  logic                         read_256,
  output logic [QUEUE_PAIRS-1:0]       fetch_hold,

  input  logic                         context_busy,
  output logic                         context_read,
  output logic [5:0]                   context_queue,
  input  logic [51:0]                  context_base,
  input  logic [11:0]                  context_size,

  output logic                         read_valid,
  input  logic                         read_ready,
  output logic [63:0]                  read_address,
  output logic [2:0]                   read_entries,
  output logic [5:0]                   read_queue,

  output logic                         issue_valid,
  output logic [5:0]                   issue_queue,
  output logic [2:0]                   issue_entries
);

  logic        select_valid;
  logic [5:0]  select_queue;
  logic [5:0]  last_queue;
  logic [5:0]  next_queue;
  logic        any_eligible;
  logic [63:0] eligible_all;
  logic [63:0] eligible_next;
  logic [6:0]  ahead_pick;
  logic [6:0]  wrapped_pick;

  logic        context_valid;
  logic [5:0]  context_stage_queue;
  logic        context_enabled;
  logic [11:0] context_fetch;
  logic [11:0] context_tail;
  logic [2:0]  context_used;

  logic        select_move;
  logic        context_move;
  logic        request_free;

  logic [12:0] to_tail;
  logic [12:0] to_wrap;
  logic [6:0]  to_boundary;
  logic [2:0]  free_slots;
  logic [2:0]  entries;

  // round robin in queue order over queues that may be fetched
  assign eligible_all  = 64'(fetch_eligible);
  assign eligible_next = eligible_all & ({64{1'b1}} << last_queue << 1);
  assign ahead_pick    = lowest_set_64(eligible_next);
  assign wrapped_pick  = lowest_set_64(eligible_all);
  assign next_queue    = ahead_pick[6] ? ahead_pick[5:0] : wrapped_pick[5:0];

  assign any_eligible = wrapped_pick[6];

  // queues in the pipe are not picked again
  always_comb begin
    fetch_hold = '0;
    if (select_valid) begin
      fetch_hold[select_queue] = 1'b1;
    end
    if (context_valid) begin
      fetch_hold[context_stage_queue] = 1'b1;
    end
    if (read_valid) begin
      fetch_hold[read_queue] = 1'b1;
    end
  end

  assign request_free = !read_valid || read_ready;
  assign context_move = context_valid && request_free;
  assign select_move  = select_valid && !context_busy && (!context_valid || context_move);

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid  <= 1'b0;
      context_valid <= 1'b0;
      last_queue    <= 6'(QUEUE_PAIRS - 1);
    end else begin
      if (!select_valid) begin
        select_valid <= any_eligible;
        if (any_eligible) begin
          last_queue <= next_queue;
        end
      end else if (select_move) begin
        select_valid <= 1'b0;
      end
      if (select_move) begin
        context_valid <= 1'b1;
      end else if (context_move) begin
        context_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!select_valid) begin
      select_queue <= next_queue;
    end
  end

  // SQ context read beside the pointer snapshot
  assign context_read  = select_move;
  assign context_queue = select_queue;

  always_ff @(posedge clk) begin
    if (select_move) begin
      context_stage_queue <= select_queue;
      context_enabled     <= sq_enabled[select_queue];
      context_fetch       <= fetch_pointer[select_queue];
      context_tail        <= tail_pointer[select_queue];
      context_used        <= slots_used[select_queue];
    end
  end

  // entries in this read: the least of every limit
  assign to_tail     = {1'b0, context_tail} - {1'b0, context_fetch};
  assign to_wrap     = {1'b0, context_size} + 13'd1 - {1'b0, context_fetch};
  assign to_boundary = 7'd64 - {1'b0, context_fetch[5:0]};
  assign free_slots  = 3'd4 - context_used;

  always_comb begin
    entries = read_256 ? 3'd4 : 3'd2;
    if (free_slots < entries) begin
      entries = free_slots;
    end
    if (!to_tail[12] && to_tail < 13'(entries)) begin
      entries = to_tail[2:0];
    end
    if (to_wrap < 13'(entries)) begin
      entries = to_wrap[2:0];
    end
    if (to_boundary < 7'(entries)) begin
      entries = to_boundary[2:0];
    end
  end

  // outbound request, dropped if the queue was disabled meanwhile
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else if (request_free) begin
      read_valid <= context_valid && context_enabled && entries != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (context_move) begin
      read_address <= {context_base, 12'd0} + {46'd0, context_fetch, 6'd0};
      read_entries <= entries;
      read_queue   <= context_stage_queue;
    end
  end

  assign issue_valid   = read_valid && read_ready;
  assign issue_queue   = read_queue;
  assign issue_entries = read_entries;

endmodule
