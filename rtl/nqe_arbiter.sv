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
  logic [5:0]             last [4];
  logic [5:0]             pick [4];
  logic [QUEUE_PAIRS-1:0] pick_select [4];
  logic [QUEUE_PAIRS-1:0] chosen_select;
  logic [3:0]             any;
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

  // round robin inside each class, starting after the queue granted last
  function automatic logic [6:0] next_after(input logic [QUEUE_PAIRS-1:0] request, input logic [5:0] after);
    logic [63:0] all;
    logic [63:0] ahead;
    logic [6:0]  ahead_pick;
    logic [6:0]  wrapped_pick;
    all          = 64'(request);
    ahead        = all & ({64{1'b1}} << after << 1);
    ahead_pick   = lowest_set_64(ahead);
    wrapped_pick = lowest_set_64(all);
    return {wrapped_pick[6], ahead_pick[6] ? ahead_pick[5:0] : wrapped_pick[5:0]};
  endfunction

  // admin queue stands apart from the classes
  for (genvar c = 0; c < 4; c++) begin : class_select
    for (genvar q = 0; q < QUEUE_PAIRS; q++) begin : queue
      assign class_request[c][q] = dispatch_eligible[q] && queue_class[q] == 2'(c) && q != 0;
    end

    assign {any[c], pick[c]} = next_after(class_request[c], last[c]);

    for (genvar q = 0; q < QUEUE_PAIRS; q++) begin : decode
      assign pick_select[c][q] = pick[c] == 6'(q);
    end
  end

  assign admin       = dispatch_eligible[0];
  assign high_left   = credit_high != 9'd0;
  assign medium_left = credit_medium != 9'd0;
  assign low_left    = credit_low != 9'd0;
  assign new_round   = !(any[1] && high_left) && !(any[2] && medium_left) && !(any[3] && low_left);

  // the picks are decoded beside the class decision, so the one-hot grant is ready with the number
  always_comb begin
    chosen        = 1'b1;
    chosen_class  = 2'd0;
    chosen_queue  = 6'd0;
    chosen_select = QUEUE_PAIRS'(1);
    if (admin) begin
      chosen_queue = 6'd0;
    end else if (any[0]) begin
      chosen_queue  = pick[0];
      chosen_select = pick_select[0];
    end else if (any[1] && (high_left || new_round)) begin
      chosen_class  = 2'd1;
      chosen_queue  = pick[1];
      chosen_select = pick_select[1];
    end else if (any[2] && (medium_left || new_round)) begin
      chosen_class  = 2'd2;
      chosen_queue  = pick[2];
      chosen_select = pick_select[2];
    end else if (any[3]) begin
      chosen_class  = 2'd3;
      chosen_queue  = pick[3];
      chosen_select = pick_select[3];
    end else begin
      chosen = 1'b0;
    end
  end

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

  always_ff @(posedge clk) begin
    if (grant_now) begin
      grant_queue  <= chosen_queue;
      grant_select <= chosen_select;
    end
  end

  // weighted round robin credits and class pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_high   <= 9'd0;
      credit_medium <= 9'd0;
      credit_low    <= 9'd0;
      for (int c = 0; c < 4; c++) begin
        last[c] <= 6'(QUEUE_PAIRS - 1);
      end
    end else if (grant_now && !admin) begin
      last[chosen_class] <= chosen_queue;
      if (chosen_class != 2'd0) begin
        if (new_round) begin
          credit_high   <= {1'b0, high_weight} + 9'd1 - {8'd0, chosen_class == 2'd1};
          credit_medium <= {1'b0, medium_weight} + 9'd1 - {8'd0, chosen_class == 2'd2};
          credit_low    <= {1'b0, low_weight} + 9'd1 - {8'd0, chosen_class == 2'd3};
        end else if (chosen_class == 2'd1) begin
          credit_high <= credit_high - 9'd1;
        end else if (chosen_class == 2'd2) begin
          credit_medium <= credit_medium - 9'd1;
        end else begin
          credit_low <= credit_low - 9'd1;
        end
      end
    end
  end

endmodule
