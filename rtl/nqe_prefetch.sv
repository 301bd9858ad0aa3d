module nqe_prefetch (
  input  logic         clk,
  input  logic         reset,

  input  logic         write_valid,
  input  logic [1:0]   write_slot,
  input  logic         write_half,
  input  logic [5:0]   write_queue,
  input  logic [255:0] write_data,

  input  logic         read_valid,
  input  logic [1:0]   read_slot,
  input  logic [5:0]   read_queue,
  output logic [511:0] read_data
);

  logic         held_valid;
  logic [1:0]   held_slot;
  logic         held_half;
  logic [5:0]   held_queue;
  logic [255:0] held_data;
  logic [1:0]   read_bank;

  logic [3:0]   write_busy;
  logic [3:0]   select_lo;
  logic [3:0]   select_hi;
  logic [3:0]   write_lo;
  logic [3:0]   write_hi;
  logic [3:0]   reading;
  logic [5:0]   address [4];

  logic [255:0] bank_0_lo_data;
  logic [255:0] bank_0_hi_data;
  logic [255:0] bank_1_lo_data;
  logic [255:0] bank_1_hi_data;
  logic [255:0] bank_2_lo_data;
  logic [255:0] bank_2_hi_data;
  logic [255:0] bank_3_lo_data;
  logic [255:0] bank_3_hi_data;

  // bank write register, beside the macros
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= write_valid;
    end
  end

  // loaded every cycle and used only under held_valid, to keep the beat check off the 256-bit load enable
  always_ff @(posedge clk) begin
    held_slot  <= write_slot;
    held_half  <= write_half;
    held_queue <= write_queue;
    held_data  <= write_data;
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bank <= read_slot;
    end
  end

  // a bank being written is closed to the dispatch read
  for (genvar s = 0; s < 4; s++) begin : bank
    assign write_busy[s] = held_valid && held_slot == 2'(s);
    assign write_lo[s]   = write_busy[s] && !held_half;
    assign write_hi[s]   = write_busy[s] && held_half;
    assign reading[s]    = read_valid && read_slot == 2'(s);
    assign select_lo[s]  = write_lo[s] || reading[s];
    assign select_hi[s]  = write_hi[s] || reading[s];
    assign address[s]    = write_busy[s] ? held_queue : read_queue;
  end

  sram_64x256 u_bank_0_lo (
    .clk        (clk),
    .ce         (select_lo[0]),
    .we         (write_lo[0]),
    .address    (address[0]),
    .write_data (held_data),
    .read_data  (bank_0_lo_data)
  );

  sram_64x256 u_bank_0_hi (
    .clk        (clk),
    .ce         (select_hi[0]),
    .we         (write_hi[0]),
    .address    (address[0]),
    .write_data (held_data),
    .read_data  (bank_0_hi_data)
  );

  sram_64x256 u_bank_1_lo (
    .clk        (clk),
    .ce         (select_lo[1]),
    .we         (write_lo[1]),
    .address    (address[1]),
    .write_data (held_data),
    .read_data  (bank_1_lo_data)
  );

  sram_64x256 u_bank_1_hi (
    .clk        (clk),
    .ce         (select_hi[1]),
    .we         (write_hi[1]),
    .address    (address[1]),
    .write_data (held_data),
    .read_data  (bank_1_hi_data)
  );

  sram_64x256 u_bank_2_lo (
    .clk        (clk),
    .ce         (select_lo[2]),
    .we         (write_lo[2]),
    .address    (address[2]),
    .write_data (held_data),
    .read_data  (bank_2_lo_data)
  );

  sram_64x256 u_bank_2_hi (
    .clk        (clk),
    .ce         (select_hi[2]),
    .we         (write_hi[2]),
    .address    (address[2]),
    .write_data (held_data),
    .read_data  (bank_2_hi_data)
  );

  sram_64x256 u_bank_3_lo (
    .clk        (clk),
    .ce         (select_lo[3]),
    .we         (write_lo[3]),
    .address    (address[3]),
    .write_data (held_data),
    .read_data  (bank_3_lo_data)
  );

  sram_64x256 u_bank_3_hi (
    .clk        (clk),
    .ce         (select_hi[3]),
    .we         (write_hi[3]),
    .address    (address[3]),
    .write_data (held_data),
    .read_data  (bank_3_hi_data)
  );

  always_comb begin
    case (read_bank)
      2'd0:    read_data = {bank_0_hi_data, bank_0_lo_data};
      2'd1:    read_data = {bank_1_hi_data, bank_1_lo_data};
      2'd2:    read_data = {bank_2_hi_data, bank_2_lo_data};
      default: read_data = {bank_3_hi_data, bank_3_lo_data};
    endcase
  end

endmodule
