module nqe_tx (
  input  logic         clk,
  input  logic         reset,

  input  logic         completion_valid,
  output logic         completion_ready,
  input  logic [63:0]  completion_address,
  input  logic [127:0] completion_entry,
  input  logic [5:0]   completion_vector,
  input  logic         completion_interrupt,
  input  logic         completion_admin,

  input  logic         message_valid,
  output logic         message_ready,
  input  logic [63:0]  message_address,
  input  logic [31:0]  message_data,

  input  logic         read_valid,
  output logic         read_ready,
  input  logic [63:0]  read_address,
  input  logic [2:0]   read_entries,
  input  logic [5:0]   read_queue,

  output logic         sent_valid,
  output logic [5:0]   sent_vector,
  output logic         sent_admin,

  output logic         pcie_tx_valid,
  input  logic         pcie_tx_ready,
  output logic         pcie_tx_sop,
  output logic         pcie_tx_eop,
  output logic [127:0] pcie_tx_hdr,
  output logic [255:0] pcie_tx_data
);

  localparam logic [7:0] MEMORY_READ  = 8'h20;
  localparam logic [7:0] MEMORY_WRITE = 8'h60;

  logic         transfer;
  logic         slot_free;
  logic         take_completion;
  logic         take_message;
  logic         take_read;
  logic         completion_waiting;
  logic         message_waiting;
  logic         read_waiting;
  logic         sending_completion;
  logic         sending_message;
  logic         sending_read;

  logic [63:0]  held_completion_address;
  logic [127:0] held_entry;
  logic [5:0]   held_vector;
  logic         held_interrupt;
  logic         held_admin;
  logic [63:0]  held_message_address;
  logic [31:0]  held_message_data;
  logic [63:0]  held_read_address;
  logic [2:0]   held_read_entries;
  logic [5:0]   held_read_queue;

  logic [7:0]   header_type;
  logic [9:0]   header_length;
  logic [7:0]   header_tag;
  logic [63:0]  header_address;
  logic [127:0] payload;

  // one holding register per source, so that every ready comes from a flop
  // and a packet offered to an idle port still leaves on the next edge
  assign take_completion = completion_valid && completion_ready;
  assign take_message    = message_valid && message_ready;
  assign take_read       = read_valid && read_ready;

  always_ff @(posedge clk) begin
    if (take_completion) begin
      held_completion_address <= completion_address;
      held_entry              <= completion_entry;
      held_vector             <= completion_vector;
      held_interrupt          <= completion_interrupt;
      held_admin              <= completion_admin;
    end
  end

  always_ff @(posedge clk) begin
    if (take_message) begin
      held_message_address <= message_address;
      held_message_data    <= message_data;
    end
  end

  always_ff @(posedge clk) begin
    if (take_read) begin
      held_read_address <= read_address;
      held_read_entries <= read_entries;
      held_read_queue   <= read_queue;
    end
  end

  // occupancy after this edge
  assign transfer  = pcie_tx_valid && pcie_tx_ready;
  assign slot_free = !pcie_tx_valid || pcie_tx_ready;

  assign completion_waiting = take_completion || (!completion_ready && !(transfer && sending_completion));
  assign message_waiting    = take_message || (!message_ready && !(transfer && sending_message));
  assign read_waiting       = take_read || (!read_ready && !(transfer && sending_read));

  // pick the next packet only once the current one is taken
  always_ff @(posedge clk) begin
    if (reset) begin
      completion_ready   <= 1'b1;
      message_ready      <= 1'b1;
      read_ready         <= 1'b1;
      pcie_tx_valid      <= 1'b0;
      sending_completion <= 1'b0;
      sending_message    <= 1'b0;
      sending_read       <= 1'b0;
    end else begin
      completion_ready <= !completion_waiting;
      message_ready    <= !message_waiting;
      read_ready       <= !read_waiting;
      if (slot_free) begin
        pcie_tx_valid      <= completion_waiting || message_waiting || read_waiting;
        sending_completion <= completion_waiting;
        sending_message    <= !completion_waiting && message_waiting;
        sending_read       <= !completion_waiting && !message_waiting && read_waiting;
      end
    end
  end

  // completion writes that carry an interrupt, for the coalescer
  always_ff @(posedge clk) begin
    if (reset) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= transfer && sending_completion && held_interrupt;
    end
  end

  always_ff @(posedge clk) begin
    sent_vector <= held_vector;
    sent_admin  <= held_admin;
  end

  // packet fields
  assign header_type = sending_read ? MEMORY_READ : MEMORY_WRITE;

  assign header_length = ({10{sending_completion}} & 10'd4)
                       | ({10{sending_message}} & 10'd1)
                       | ({10{sending_read}} & {3'd0, held_read_entries, 4'd0});

  assign header_tag = {8{sending_read}} & {2'd0, held_read_queue};

  assign header_address = ({64{sending_completion}} & held_completion_address)
                        | ({64{sending_message}} & held_message_address)
                        | ({64{sending_read}} & held_read_address);

  assign payload = ({128{sending_completion}} & held_entry)
                 | ({128{sending_message}} & {96'd0, held_message_data});

  assign pcie_tx_hdr  = {header_address, 4'hF, 12'd0, 13'd0, 3'd0, header_tag, 6'd0, header_length, header_type};
  assign pcie_tx_data = {128'd0, payload};
  assign pcie_tx_sop  = pcie_tx_valid;
  assign pcie_tx_eop  = pcie_tx_valid;

endmodule
