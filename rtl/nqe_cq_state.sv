module nqe_cq_state
  import nqe_pkg::*;
#(
  parameter int QUEUE_PAIRS = 64
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   context_write,
  input  logic                   context_cq,
  input  logic                   context_attributes,
  input  logic [5:0]             context_queue,
  input  logic [11:0]            context_size,
  input  logic                   queue_enable,
  input  logic                   queue_disable,
  input  logic                   queue_cq,
  input  logic [5:0]             queue_number,

  input  logic                   head_doorbell,
  input  logic [5:0]             doorbell_queue,
  input  logic [11:0]            doorbell_value,

  input  logic                   fire_valid,
  input  logic [5:0]             fire_cq,
  input  logic                   grant_last,
  input  logic                   aer_take,
  input  logic                   aer_return,
  input  logic                   refresh_request,
  input  logic [5:0]             refresh_request_cq,

  input  logic                   post_valid,
  input  logic [5:0]             post_cq,
  output logic [11:0]            post_tail,
  output logic                   post_phase,

  input  logic                   entry_built,
  input  logic                   entry_left,

  output logic [QUEUE_PAIRS-1:0] cq_enabled,
  output logic [QUEUE_PAIRS-1:0] cq_draining,
  output logic                   admin_room,
  output logic [QUEUE_PAIRS-1:0] cq_one_left,
  output logic                   loss_valid,
  output logic [5:0]             loss_cq,
  output logic                   refresh_valid,
  output logic [5:0]             refresh_cq,
  output logic                   refresh_room,

  output logic                   event_valid,
  output logic [15:0]            event_data
);

  logic [QUEUE_PAIRS-1:0][11:0] head_pointer;
  logic [QUEUE_PAIRS-1:0][11:0] tail_pointer;
  logic [QUEUE_PAIRS-1:0][11:0] free_count;
  logic [QUEUE_PAIRS-1:0][11:0] queue_size;
  logic [QUEUE_PAIRS-1:0]       phase;
  logic [QUEUE_PAIRS-1:0]       has_room;
  logic [QUEUE_PAIRS-1:0]       refresh_pending;

  logic                   doorbell_valid;
  logic [QUEUE_PAIRS-1:0] doorbell_select;
  logic [5:0]             doorbell_cq;
  logic [11:0] doorbell_head;
  logic [11:0] old_head;
  logic [11:0] old_tail;
  logic [11:0] old_size;
  logic        head_ok;
  logic        head_error;
  logic [11:0] freed;
  logic        add_valid;
  logic [QUEUE_PAIRS-1:0] add_select;
  logic [QUEUE_PAIRS-1:0] add_pick;
  logic [11:0] add_amount;
  logic [2:0]  aer_pending;
  logic        aer_add;
  logic [11:0] add_base;
  logic [11:0] add_sum;
  logic [11:0] add_less;
  logic        admin_last;
  logic        last_fire_valid;
  logic [5:0]  last_fire_cq;
  logic        added_valid;
  logic [QUEUE_PAIRS-1:0] added_select;
  logic        refresh_found;
  logic [5:0]  refresh_pick;

  logic [11:0] post_next;
  logic        post_wrap;

  logic        cq_enable;
  logic        cq_disable;
  logic [7:0]  in_block;
  logic [7:0]  in_block_next;
  logic [7:0]  drain_wait;
  logic        drain_found;
  logic [5:0]  drain_queue;
  logic        drain_report;
  logic        error_valid;
  logic [5:0]  error_cq;

  assign cq_enable  = queue_enable && queue_cq;
  assign cq_disable = queue_disable && queue_cq;

  // head doorbell: registered as a one-hot queue, then checked against the live pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      doorbell_select <= '0;
    end else begin
      for (int c = 0; c < QUEUE_PAIRS; c++) begin
        doorbell_select[c] <= head_doorbell && doorbell_queue == 6'(c) && cq_enabled[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    doorbell_cq   <= doorbell_queue;
    doorbell_head <= doorbell_value;
  end

  assign doorbell_valid = |doorbell_select;

  always_comb begin
    old_head = 12'd0;
    old_tail = 12'd0;
    old_size = 12'd0;
    for (int c = 0; c < QUEUE_PAIRS; c++) begin
      old_head = old_head | ({12{doorbell_select[c]}} & head_pointer[c]);
      old_tail = old_tail | ({12{doorbell_select[c]}} & tail_pointer[c]);
      old_size = old_size | ({12{doorbell_select[c]}} & queue_size[c]);
    end
  end

  always_comb begin
    if (old_head <= old_tail) begin
      head_ok = doorbell_head >= old_head && doorbell_head <= old_tail;
    end else begin
      head_ok = doorbell_head >= old_head || doorbell_head <= old_tail;
    end
    head_ok = head_ok && doorbell_head <= old_size;
  end

  assign head_error = doorbell_valid && !head_ok;
  assign freed      = doorbell_head >= old_head ? doorbell_head - old_head : doorbell_head + old_size + 12'd1 - old_head;

  // freed slots return a cycle later, and AER returns share that adder
  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid   <= 1'b0;
      aer_pending <= 3'd0;
    end else begin
      add_valid <= doorbell_valid && head_ok;
      if (aer_return != aer_add) begin
        aer_pending <= aer_return ? aer_pending + 3'd1 : aer_pending - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (doorbell_valid) begin
      add_select <= doorbell_select;
      add_amount <= freed;
    end
  end

  // a grant on the CQ being added to takes its slot from the sum
  assign aer_add  = !add_valid && aer_pending != 3'd0;
  assign add_pick = add_valid ? add_select : QUEUE_PAIRS'(1);

  always_comb begin
    add_base = 12'd0;
    for (int c = 0; c < QUEUE_PAIRS; c++) begin
      add_base = add_base | ({12{add_pick[c]}} & free_count[c]);
    end
  end

  assign add_sum  = add_base + (add_valid ? add_amount : 12'd1);
  assign add_less = add_sum - 12'd1;

  // A grant that takes the last slot closes its CQ to every bound SQ in the same
  // cycle. Each SQ keeps a registered copy of its CQ's last-slot flag, so the
  // granted queue's flag needs no CQ lookup here.
  always_ff @(posedge clk) begin
    if (reset) begin
      admin_last <= 1'b0;
    end else begin
      admin_last <= cq_one_left[0];
    end
  end

  assign loss_valid = fire_valid && (aer_take ? admin_last : grant_last);
  assign loss_cq    = fire_cq;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_fire_valid <= 1'b0;
      added_valid     <= 1'b0;
    end else begin
      last_fire_valid <= fire_valid;
      added_valid     <= add_valid || aer_add;
    end
  end

  always_ff @(posedge clk) begin
    last_fire_cq <= fire_cq;
    added_select <= add_pick;
  end

  // room flags trail the count by a cycle, so the CQ taken last cycle reads as full
  assign admin_room = has_room[0] && !(last_fire_valid && last_fire_cq == 6'd0);

  assign {refresh_found, refresh_pick} = lowest_set_64(64'(refresh_pending));

  // a refresh of that CQ waits a cycle instead of closing it for good
  assign refresh_valid = refresh_found && !(last_fire_valid && last_fire_cq == refresh_pick);
  assign refresh_cq    = refresh_pick;
  assign refresh_room  = has_room[refresh_pick];

  // tail and phase for the entry being built
  assign post_tail  = tail_pointer[post_cq];
  assign post_phase = phase[post_cq];
  assign post_wrap  = post_tail == queue_size[post_cq];
  assign post_next  = post_wrap ? 12'd0 : post_tail + 12'd1;

  for (genvar c = 0; c < QUEUE_PAIRS; c++) begin : queue
    logic        enable_hit;
    logic        disable_hit;
    logic        attribute_hit;
    logic        head_hit;
    logic        post_hit;
    logic        fire_hit;
    logic        add_hit;
    logic        head_enable;
    logic        tail_enable;
    logic        free_enable;
    logic        size_enable;
    logic        head_clock;
    logic        tail_clock;
    logic        free_clock;
    logic        size_clock;
    logic [11:0] head;
    logic [11:0] tail;
    logic        phase_bit;
    logic [11:0] free;
    logic [11:0] size;
    logic        enabled;
    logic        draining;

    assign enable_hit    = cq_enable && queue_number == 6'(c);
    assign disable_hit   = cq_disable && queue_number == 6'(c);
    assign attribute_hit = context_write && context_cq && context_attributes && context_queue == 6'(c);
    assign head_hit      = doorbell_select[c] && head_ok;
    assign post_hit      = post_valid && post_cq == 6'(c);
    assign fire_hit      = fire_valid && fire_cq == 6'(c);
    assign add_hit       = (add_valid && add_select[c]) || (aer_add && c == 0);

    // one clock gate per field
    assign head_enable  = enable_hit || head_hit || reset;
    assign tail_enable  = enable_hit || post_hit || reset;
    assign free_enable  = enable_hit || add_hit || fire_hit || reset;
    assign size_enable  = attribute_hit || reset;

    clock_gate u_gate_head (
      .clk         (clk),
      .enable      (head_enable),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    clock_gate u_gate_tail (
      .clk         (clk),
      .enable      (tail_enable),
      .test_enable (scan_en),
      .gated_clk   (tail_clock)
    );

    clock_gate u_gate_free (
      .clk         (clk),
      .enable      (free_enable),
      .test_enable (scan_en),
      .gated_clk   (free_clock)
    );

    clock_gate u_gate_size (
      .clk         (clk),
      .enable      (size_enable),
      .test_enable (scan_en),
      .gated_clk   (size_clock)
    );

    always_ff @(posedge head_clock) begin
      head <= enable_hit ? 12'd0 : doorbell_head;
    end

    always_ff @(posedge tail_clock) begin
      tail      <= enable_hit ? 12'd0 : post_next;
      phase_bit <= enable_hit || (phase_bit ^ post_wrap);
    end

    always_ff @(posedge free_clock) begin
      if (enable_hit) begin
        free <= size;
      end else if (add_hit && fire_hit) begin
        free <= add_less;
      end else if (add_hit) begin
        free <= add_sum;
      end else begin
        free <= free - 12'd1;
      end
    end

    always_ff @(posedge size_clock) begin
      size <= context_size;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        enabled            <= 1'b0;
        draining           <= 1'b0;
        has_room[c]        <= 1'b0;
        refresh_pending[c] <= 1'b0;
      end else begin
        if (enable_hit) begin
          enabled <= 1'b1;
        end else if (disable_hit) begin
          enabled  <= 1'b0;
          draining <= 1'b1;
        end else if (drain_report && drain_queue == 6'(c)) begin
          draining <= 1'b0;
        end
        has_room[c] <= enabled && free != 12'd0;
        if ((added_valid && added_select[c]) || (refresh_request && refresh_request_cq == 6'(c))) begin
          refresh_pending[c] <= 1'b1;
        end else if (refresh_valid && refresh_pick == 6'(c)) begin
          refresh_pending[c] <= 1'b0;
        end
      end
    end

    assign head_pointer[c] = head;
    assign tail_pointer[c] = tail;
    assign phase[c]        = phase_bit;
    assign free_count[c]   = free;
    assign cq_one_left[c]  = free == 12'd1;
    assign queue_size[c]   = size;
    assign cq_enabled[c]   = enabled;
    assign cq_draining[c]  = draining;
  end

  // a CQ has drained once every entry built before its disable has left on pcie_tx
  assign in_block_next = in_block + {7'd0, entry_built} - {7'd0, entry_left};

  always_ff @(posedge clk) begin
    if (reset) begin
      in_block   <= 8'd0;
      drain_wait <= 8'd0;
    end else begin
      in_block <= in_block_next;
      if (cq_disable) begin
        drain_wait <= in_block_next;
      end else if (entry_left && drain_wait != 8'd0) begin
        drain_wait <= drain_wait - 8'd1;
      end
    end
  end

  assign {drain_found, drain_queue} = lowest_set_64(64'(cq_draining));

  assign drain_report = drain_found && drain_wait == 8'd0 && !cq_disable && !error_valid;

  // events, with the doorbell error registered so that its check does not gate the drain
  always_ff @(posedge clk) begin
    if (reset) begin
      error_valid <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      error_valid <= head_error;
      event_valid <= error_valid || drain_report;
    end
  end

  always_ff @(posedge clk) begin
    error_cq <= doorbell_cq;
    if (error_valid) begin
      event_data <= {4'd2, 4'd0, 1'b0, error_cq, 1'b1};
    end else begin
      event_data <= {4'd4, 6'd0, drain_queue};
    end
  end

endmodule
