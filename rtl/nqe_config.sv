module nqe_config #(
  parameter int QUEUE_PAIRS = 64
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   packet_valid,
  output logic                   packet_ready,
  input  logic [63:0]            packet,

  input  logic [QUEUE_PAIRS-1:0] sq_enabled,
  input  logic [QUEUE_PAIRS-1:0] sq_draining,
  input  logic [QUEUE_PAIRS-1:0] sq_cq_enabled,
  input  logic [QUEUE_PAIRS-1:0] cq_enabled,
  input  logic [QUEUE_PAIRS-1:0] cq_draining,
  input  logic [QUEUE_PAIRS-1:0] cq_bound,

  output logic                   context_write,
  output logic                   context_cq,
  output logic                   context_attributes,
  output logic [5:0]             context_queue,
  output logic [51:0]            context_value,

  output logic                   queue_enable,
  output logic                   queue_disable,
  output logic                   queue_cq,
  output logic [5:0]             queue_number,

  output logic [7:0]             high_weight,
  output logic [7:0]             medium_weight,
  output logic [7:0]             low_weight,
  output logic [7:0]             threshold,
  output logic [7:0]             time_limit,
  output logic [16:0]            tick_cycles,
  output logic [1:0]             doorbell_stride,
  output logic                   read_256,
  output logic                   function_mask,

  input  logic [3:0]             event_valid,
  input  logic [63:0]            event_data,
  output logic                   ret_evt_valid,
  output logic [15:0]            ret_evt_data
);

  localparam int ARRIVALS = 5;

  logic [3:0]  packet_type;
  logic [5:0]  queue;
  logic        take;
  logic        queue_exists;
  logic        sq_on;
  logic        sq_busy;
  logic        sq_cq_on;
  logic        cq_on;
  logic        cq_busy;
  logic        cq_in_use;
  logic        write_context;
  logic        control;
  logic        refuse;
  logic        invalid;
  logic [1:0]  settle;

  logic        own_valid;
  logic [15:0] own_data;
  logic [3:0]  source_valid;
  logic [15:0] source_data [4];

  logic [ARRIVALS:0] candidate_valid;
  logic [15:0]       candidate_data [ARRIVALS+1];
  logic [2:0]        candidate_rank [ARRIVALS+1];
  logic [15:0]       slot [8];
  logic [2:0]        write_pointer;
  logic [2:0]        read_pointer;
  logic [3:0]        occupancy;
  logic [11:0]       lost;
  logic              leave;
  logic [3:0]        room;
  logic [3:0]        accepted;
  logic [2:0]        lost_now;
  logic [12:0]       lost_sum;
  logic              overflow_sent;
  logic [7:0]        slot_write;
  logic [15:0]       slot_data [8];

  // packet fields and queue state
  assign packet_type  = packet[63:60];
  assign queue        = packet[57:52];
  assign take         = packet_valid && packet_ready;
  assign queue_exists = 7'(queue) < 7'(QUEUE_PAIRS);

  assign sq_on     = queue_exists && sq_enabled[queue];
  assign sq_busy   = sq_on || (queue_exists && sq_draining[queue]);
  assign sq_cq_on  = queue_exists && sq_cq_enabled[queue];
  assign cq_on     = queue_exists && cq_enabled[queue];
  assign cq_busy   = cq_on || (queue_exists && cq_draining[queue]);
  assign cq_in_use = queue_exists && cq_bound[queue];

  always_comb begin
    write_context = 1'b0;
    control       = 1'b0;
    refuse        = 1'b0;
    invalid       = 1'b0;
    case (packet_type)
      4'd2, 4'd3: begin
        write_context = 1'b1;
        refuse        = !queue_exists || sq_busy;
      end
      4'd4, 4'd5: begin
        write_context = 1'b1;
        refuse        = !queue_exists || cq_busy;
      end
      4'd6: begin
        control = 1'b1;
        case (packet[1:0])
          2'b00:   refuse = !sq_on;
          2'b01:   refuse = sq_busy || !sq_cq_on;
          2'b10:   refuse = !cq_on || cq_in_use;
          default: refuse = !queue_exists || cq_busy;
        endcase
      end
      4'd7, 4'd8, 4'd10: begin
      end
      default: invalid = 1'b1;
    endcase
  end

  // after an attribute or queue control packet the next one waits two cycles,
  // so that the queue state inputs already show its effect
  assign packet_ready = !reset && settle == 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], take && (packet_type == 4'd3 || packet_type == 4'd5 || control)};
    end
  end

  // queue requests
  always_ff @(posedge clk) begin
    if (reset) begin
      context_write <= 1'b0;
      queue_enable  <= 1'b0;
      queue_disable <= 1'b0;
    end else begin
      context_write <= take && write_context && !refuse;
      queue_enable  <= take && control && packet[0] && !refuse;
      queue_disable <= take && control && !packet[0] && !refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      context_cq         <= packet_type[2];
      context_attributes <= packet_type[0];
      context_queue      <= queue;
      context_value      <= packet[51:0];
      queue_cq           <= packet[1];
      queue_number       <= queue;
    end
  end

  // settings
  always_ff @(posedge clk) begin
    if (reset) begin
      high_weight     <= 8'd0;
      medium_weight   <= 8'd0;
      low_weight      <= 8'd0;
      threshold       <= 8'd0;
      time_limit      <= 8'd0;
      tick_cycles     <= 17'd90000;
      doorbell_stride <= 2'd0;
      read_256        <= 1'b1;
      function_mask   <= 1'b0;
    end else if (take) begin
      if (packet_type == 4'd7) begin
        high_weight   <= packet[7:0];
        medium_weight <= packet[15:8];
        low_weight    <= packet[23:16];
      end
      if (packet_type == 4'd8) begin
        threshold   <= packet[7:0];
        time_limit  <= packet[15:8];
        tick_cycles <= packet[32:16];
      end
      if (packet_type == 4'd10) begin
        doorbell_stride <= packet[1:0];
        read_256        <= packet[4:2] != 3'd0;
        function_mask   <= packet[6];
      end
    end
  end

  // event arrivals, registered before the queue
  always_ff @(posedge clk) begin
    if (reset) begin
      own_valid    <= 1'b0;
      source_valid <= 4'd0;
    end else begin
      own_valid    <= take && (refuse || invalid);
      source_valid <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take && invalid) begin
      own_data <= {4'd8, packet_type, 8'd0};
    end else if (take) begin
      own_data <= {4'd7, packet_type, 2'd0, queue};
    end
    for (int i = 0; i < 4; i++) begin
      if (event_valid[i]) begin
        source_data[i] <= event_data[16*i +: 16];
      end
    end
  end

  // arrivals enter in order (own event, then sources 0 to 3) while there is
  // room, counting the slot that the head frees in the same cycle, and the
  // overflow event goes last, in the first cycle with room to spare
  assign leave = occupancy != 4'd0;
  assign room  = 4'd8 - occupancy + {3'd0, leave};

  always_comb begin
    candidate_valid[0] = own_valid;
    candidate_data[0]  = own_data;
    for (int i = 0; i < 4; i++) begin
      candidate_valid[i+1] = source_valid[i];
      candidate_data[i+1]  = source_data[i];
    end
    candidate_valid[ARRIVALS] = lost != 12'd0;
    candidate_data[ARRIVALS]  = {4'd15, lost};

    candidate_rank[0] = 3'd0;
    for (int k = 1; k <= ARRIVALS; k++) begin
      candidate_rank[k] = candidate_rank[k-1] + {2'd0, candidate_valid[k-1]};
    end

    accepted = 4'd0;
    lost_now = 3'd0;
    for (int k = 0; k <= ARRIVALS; k++) begin
      if (candidate_valid[k] && {1'b0, candidate_rank[k]} < room) begin
        accepted = accepted + 4'd1;
      end else if (candidate_valid[k] && k < ARRIVALS) begin
        lost_now = lost_now + 3'd1;
      end
    end
  end

  assign overflow_sent = candidate_valid[ARRIVALS] && {1'b0, candidate_rank[ARRIVALS]} < room;
  assign lost_sum      = {1'b0, lost} + {10'd0, lost_now};

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_write[s] = 1'b0;
      slot_data[s]  = 16'd0;
      for (int k = 0; k <= ARRIVALS; k++) begin
        if (candidate_valid[k] && {1'b0, candidate_rank[k]} < room && write_pointer + candidate_rank[k] == 3'(s)) begin
          slot_write[s] = 1'b1;
          slot_data[s]  = candidate_data[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (slot_write[s]) begin
        slot[s] <= slot_data[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      occupancy     <= 4'd0;
      lost          <= 12'd0;
    end else begin
      write_pointer <= write_pointer + accepted[2:0];
      read_pointer  <= read_pointer + {2'd0, leave};
      occupancy     <= occupancy - {3'd0, leave} + accepted;
      if (overflow_sent) begin
        lost <= 12'd0;
      end else if (lost_sum[12]) begin
        lost <= 12'd4095;
      end else begin
        lost <= lost_sum[11:0];
      end
    end
  end

  // event output
  always_ff @(posedge clk) begin
    if (reset) begin
      ret_evt_valid <= 1'b0;
      ret_evt_data  <= 16'd0;
    end else begin
      ret_evt_valid <= leave;
      if (leave) begin
        ret_evt_data <= slot[read_pointer];
      end
    end
  end

endmodule
