module nqe_dispatch
  import nqe_pkg::*;
#(
  parameter int QUEUE_PAIRS = 64
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        grant_now,
  input  logic                        grant_valid,
  input  logic [5:0]                  grant_queue,
  input  logic [QUEUE_PAIRS-1:0]      grant_select,
  input  logic                        take_valid,
  input  logic [5:0]                  grant_cq,
  input  logic [QUEUE_PAIRS-1:0][1:0] head_slot,
  output logic                        resources_ready,
  output logic                        grant_fire,
  output logic                        fire_valid,
  output logic [5:0]                  fire_cq,

  input  logic                        grant_clash,
  output logic                        read_valid,
  output logic [1:0]                  read_slot,
  output logic [5:0]                  read_queue,
  input  logic [511:0]                read_data,

  input  logic [7:0]                  link_available,
  output logic [7:0]                  link_load,
  output logic [511:0]                link_command,

  output logic                        aer_return,

  input  logic [7:0]                  lookup_tag,
  output logic                        lookup_outstanding,
  input  logic                        map_read,
  input  logic [7:0]                  map_read_tag,
  output logic                        map_write_busy,
  output logic [28:0]                 map_data,
  input  logic                        tag_free_valid,
  input  logic [7:0]                  tag_free
);

  localparam logic [7:0] ASYNCHRONOUS_EVENT_REQUEST = 8'h0C;

  logic [255:0] free_tags;
  logic [255:0] other_free;
  logic [7:0]   next_tag;
  logic         next_tag_valid;
  logic [7:0]   spare_tag;
  logic         spare_tag_valid;
  logic         tag_taken;

  logic [7:0]   usable;
  logic [7:0]   reserved;
  logic [2:0]   last_link;
  logic [2:0]   chosen_link;
  logic         link_found;

  logic [7:0]   grant_tag;
  logic [2:0]   grant_link;
  logic [1:0]   grant_slot;

  logic         read_stage_valid;
  logic [5:0]   read_stage_queue;
  logic [5:0]   read_stage_cq;
  logic [7:0]   read_stage_tag;
  logic [2:0]   read_stage_link;

  logic         dispatch_valid;
  logic [511:0] dispatch_entry;
  logic [5:0]   dispatch_queue;
  logic [5:0]   dispatch_cq;
  logic [7:0]   dispatch_tag;
  logic [2:0]   dispatch_link;
  logic         dispatch_aer;

  logic         map_select;
  logic [7:0]   map_address;
  logic [31:0]  map_write_data;
  logic [31:0]  map_read_data;
  logic         unused_map_bits;

  // free tags, with the next tag found a cycle ahead
  assign other_free = free_tags & ~(256'(next_tag_valid) << next_tag);

  assign {spare_tag_valid, spare_tag} = lowest_set_256(other_free);

  // The granted tag is cleared and replaced in the cycle after the grant, off the grant
  // decision path. No grant can come in that cycle, because grants are at least two cycles apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_taken <= 1'b0;
    end else begin
      tag_taken <= grant_now;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_tags      <= {256{1'b1}};
      next_tag_valid <= 1'b0;
    end else begin
      for (int t = 0; t < 256; t++) begin
        if (tag_free_valid && tag_free == 8'(t)) begin
          free_tags[t] <= 1'b1;
        end else if (tag_taken && next_tag == 8'(t)) begin
          free_tags[t] <= 1'b0;
        end
      end
      if (tag_taken || !next_tag_valid) begin
        next_tag_valid <= spare_tag_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_taken || !next_tag_valid) begin
      next_tag <= spare_tag;
    end
  end

  assign lookup_outstanding = !free_tags[lookup_tag];

  // back end chosen at the grant, skipping links that a command in flight will load
  assign reserved = ({8{read_stage_valid}} & (8'd1 << read_stage_link))
                  | ({8{dispatch_valid}} & (8'd1 << dispatch_link));
  assign usable   = link_available & ~reserved;

  always_comb begin
    chosen_link = 3'd0;
    link_found  = 1'b0;
    for (int k = 8; k >= 1; k--) begin
      if (usable[3'(last_link + 3'(k))]) begin
        chosen_link = last_link + 3'(k);
        link_found  = 1'b1;
      end
    end
  end

  assign resources_ready = next_tag_valid && link_found;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_link <= 3'd7;
    end else if (grant_now) begin
      last_link <= chosen_link;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_now) begin
      grant_tag  <= next_tag;
      grant_link <= chosen_link;
    end
  end

  // update cycle, held while an entry is written into the same bank
  assign grant_fire = grant_valid && !grant_clash;
  assign fire_valid = grant_fire || take_valid;
  assign fire_cq    = take_valid ? 6'd0 : grant_cq;

  always_comb begin
    grant_slot = 2'd0;
    for (int q = 0; q < QUEUE_PAIRS; q++) begin
      grant_slot = grant_slot | ({2{grant_select[q]}} & head_slot[q]);
    end
  end

  assign read_valid = grant_fire;
  assign read_slot  = grant_slot;
  assign read_queue = grant_queue;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage_valid <= 1'b0;
      dispatch_valid   <= 1'b0;
    end else begin
      read_stage_valid <= grant_fire;
      dispatch_valid   <= read_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_fire) begin
      read_stage_queue <= grant_queue;
      read_stage_cq    <= grant_cq;
      read_stage_tag   <= grant_tag;
      read_stage_link  <= grant_link;
    end
  end

  // dispatch register, loaded straight from the bank
  always_ff @(posedge clk) begin
    if (read_stage_valid) begin
      dispatch_entry <= read_data;
      dispatch_queue <= read_stage_queue;
      dispatch_cq    <= read_stage_cq;
      dispatch_tag   <= read_stage_tag;
      dispatch_link  <= read_stage_link;
    end
  end

  assign dispatch_aer = dispatch_queue == 6'd0 && dispatch_entry[7:0] == ASYNCHRONOUS_EVENT_REQUEST;

  assign link_load    = {8{dispatch_valid}} & (8'd1 << dispatch_link);
  assign link_command = {dispatch_entry[511:32], 8'd0, dispatch_tag, dispatch_entry[15:0]};
  assign aer_return   = dispatch_valid && dispatch_aer;

  // tag map entries are {AER, SQ, CQ, CID}, and the write at dispatch goes before a completion's read
  assign map_write_busy = dispatch_valid;
  assign map_select     = dispatch_valid || map_read;
  assign map_address    = dispatch_valid ? dispatch_tag : map_read_tag;
  assign map_write_data = {3'd0, dispatch_aer, dispatch_queue, dispatch_cq, dispatch_entry[31:16]};
  assign map_data       = map_read_data[28:0];
  assign unused_map_bits = ^map_read_data[31:29];

  sram_256x32 u_tag_map (
    .clk        (clk),
    .ce         (map_select),
    .we         (dispatch_valid),
    .address    (map_address),
    .write_data (map_write_data),
    .read_data  (map_read_data)
  );

endmodule
