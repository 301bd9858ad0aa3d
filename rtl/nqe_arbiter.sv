module nqe_arbiter
  import nqe_pkg::*;
#(
  parameter int QUEUE_PAIRS = 64
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic [QUEUE_PAIRS-1:0]      dispatch_eligible,
  input  logic [QUEUE_PAIRS-1:0][1:0] queue_class,
  input  logic [7:0]                  high_weight,
  input  logic [7:0]                  medium_weight,
  input  logic [7:0]                  low_weight,
  input  logic                        resources_ready,

  input  logic                        aer_request,
  input  logic                        aer_room,
  output logic                        aer_grant,

  input  logic                        grant_fire,
  output logic                        grant_now,
  output logic                        grant_valid,
  output logic [5:0]                  grant_queue,
  output logic [QUEUE_PAIRS-1:0]      grant_select,
  output logic                        take_valid
);

  logic [QUEUE_PAIRS-1:0] class_request [4];
  logic [QUEUE_PAIRS-1:0] ahead_mask [4];
  logic [QUEUE_PAIRS-1:0] ahead_request [4];
  logic [QUEUE_PAIRS-1:0] below_ahead [4];
  logic [QUEUE_PAIRS-1:0] below_all [4];
  logic [QUEUE_PAIRS-1:0] pick_select [4];
  logic [3:0]             any;
  logic [3:0]             any_ahead;
  logic [QUEUE_PAIRS-1:0] chosen_select;
  logic [8:0]             credit_high;
  logic [8:0]             credit_medium;
  logic [8:0]             credit_low;

  logic       allowed;
  logic       admin;
  logic       high_left;
  logic       medium_left;
  logic       low_left;
  logic       new_round;
  logic [1:0] chosen_class;
  logic [5:0] chosen_queue;
  logic       chosen;
  logic       granted;
  logic [1:0] granted_class;
  logic       granted_round;
  logic [QUEUE_PAIRS-1:0] granted_above;

  // bit q set when any request lies below q, as a log-depth prefix
  function automatic logic [QUEUE_PAIRS-1:0] below_any(input logic [QUEUE_PAIRS-1:0] request);
    logic [QUEUE_PAIRS-1:0] span;
    span = request << 1;
    for (int d = 1; d < QUEUE_PAIRS; d = d * 2) begin
      span = span | (span << d);
    end
    return span;
  endfunction

  function automatic logic [5:0] queue_number(input logic [QUEUE_PAIRS-1:0] select);
    logic [5:0] number;
    number = 6'd0;
    for (int q = 0; q < QUEUE_PAIRS; q++) begin
      number = number | ({6{select[q]}} & 6'(q));
    end
    return number;
  endfunction

  // round robin inside each class, starting after the queue granted last, with
  // the queues above that one kept as a mask instead of a number
  for (genvar c = 0; c < 4; c++) begin : class_select
    for (genvar q = 0; q < QUEUE_PAIRS; q++) begin : queue
      assign class_request[c][q] = dispatch_eligible[q] && queue_class[q] == 2'(c) && q != 0;
    end

    assign ahead_request[c] = class_request[c] & ahead_mask[c];
    assign below_ahead[c]   = below_any(ahead_request[c]);
    assign below_all[c]     = below_any(class_request[c]);
    assign any[c]           = |class_request[c];
    assign any_ahead[c]     = |ahead_request[c];
    assign pick_select[c]   = any_ahead[c] ? ahead_request[c] & ~below_ahead[c] : class_request[c] & ~below_all[c];
  end

  // admin queue stands apart from the classes
  assign admin       = dispatch_eligible[0];
  assign high_left   = credit_high != 9'd0;
  assign medium_left = credit_medium != 9'd0;
  assign low_left    = credit_low != 9'd0;
  assign new_round   = !(any[1] && high_left) && !(any[2] && medium_left) && !(any[3] && low_left);

  always_comb begin
    chosen        = 1'b1;
    chosen_class  = 2'd0;
    chosen_select = QUEUE_PAIRS'(1);
    if (admin) begin
      chosen_select = QUEUE_PAIRS'(1);
    end else if (any[0]) begin
      chosen_select = pick_select[0];
    end else if (any[1] && (high_left || new_round)) begin
      chosen_class  = 2'd1;
      chosen_select = pick_select[1];
    end else if (any[2] && (medium_left || new_round)) begin
      chosen_class  = 2'd2;
      chosen_select = pick_select[2];
    end else if (any[3]) begin
      chosen_class  = 2'd3;
      chosen_select = pick_select[3];
    end else begin
      chosen = 1'b0;
    end
  end

  assign chosen_queue = queue_number(chosen_select);

  // one select, then the update cycle, so a grant every other cycle at most
  assign allowed   = !grant_valid && !take_valid;
  assign aer_grant = allowed && aer_request && aer_room;
  assign grant_now = allowed && !aer_grant && resources_ready && chosen;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      take_valid  <= 1'b0;
    end else begin
      take_valid <= aer_grant;
      if (grant_now) begin
        grant_valid <= 1'b1;
      end else if (grant_fire) begin
        grant_valid <= 1'b0;
      end
    end
  end

  // The grant register loads whenever it is empty, which keeps grant_now off its
  // enable. A value loaded without a grant is never used, because every reader
  // qualifies it with grant_valid.
  always_ff @(posedge clk) begin
    if (!grant_valid) begin
      grant_queue  <= chosen_queue;
      grant_select <= chosen_select;
    end
  end

  // The credits and class masks are updated in the cycle after the grant, from
  // the grant register. They are not read in that cycle, because no grant can follow.
  always_ff @(posedge clk) begin
    if (reset) begin
      granted <= 1'b0;
    end else begin
      granted <= grant_now && !admin;
    end
  end

  always_ff @(posedge clk) begin
    granted_class <= chosen_class;
    granted_round <= new_round;
  end

  assign granted_above = below_any(grant_select);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_high   <= 9'd0;
      credit_medium <= 9'd0;
      credit_low    <= 9'd0;
      for (int c = 0; c < 4; c++) begin
        ahead_mask[c] <= '0;
      end
    end else if (granted) begin
      for (int c = 0; c < 4; c++) begin
        if (granted_class == 2'(c)) begin
          ahead_mask[c] <= granted_above;
        end
      end
      if (granted_class != 2'd0) begin
        if (granted_round) begin
          credit_high   <= {1'b0, high_weight} + 9'd1 - {8'd0, granted_class == 2'd1};
          credit_medium <= {1'b0, medium_weight} + 9'd1 - {8'd0, granted_class == 2'd2};
          credit_low    <= {1'b0, low_weight} + 9'd1 - {8'd0, granted_class == 2'd3};
        end else if (granted_class == 2'd1) begin
          credit_high <= credit_high - 9'd1;
        end else if (granted_class == 2'd2) begin
          credit_medium <= credit_medium - 9'd1;
        end else begin
          credit_low <= credit_low - 9'd1;
        end
      end
    end
  end

endmodule
