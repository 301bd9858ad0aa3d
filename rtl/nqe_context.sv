module nqe_context (
  input  logic        clk,

  input  logic        context_write,
  input  logic        context_cq,
  input  logic        context_attributes,
  input  logic [5:0]  context_queue,
  input  logic [51:0] context_value,

  output logic        sq_busy,
  input  logic        sq_read,
  input  logic [5:0]  sq_read_queue,
  output logic [51:0] sq_base,
  output logic [11:0] sq_size,

  output logic        cq_busy,
  input  logic        cq_read,
  input  logic [5:0]  cq_read_queue,
  output logic [51:0] cq_base,
  output logic [5:0]  cq_vector,
  output logic        cq_interrupt
);

  logic        sq_base_write;
  logic        sq_attribute_write;
  logic        cq_base_write;
  logic        cq_attribute_write;
  logic [5:0]  sq_address;
  logic [5:0]  cq_address;
  logic [27:0] sq_word [3];
  logic [27:0] cq_word [3];
  logic [27:0] base_low;
  logic [27:0] base_high;
  logic [27:0] attributes;

  // words 0 and 1 hold base bits 63:12, word 2 the attributes
  assign base_low   = context_value[27:0];
  assign base_high  = {4'd0, context_value[51:28]};
  assign attributes = context_value[27:0];

  assign sq_base_write      = context_write && !context_cq && !context_attributes;
  assign sq_attribute_write = context_write && !context_cq && context_attributes;
  assign cq_base_write      = context_write && context_cq && !context_attributes;
  assign cq_attribute_write = context_write && context_cq && context_attributes;

  // a configuration write takes the port; readers wait a cycle
  assign sq_busy    = context_write && !context_cq;
  assign cq_busy    = context_write && context_cq;
  assign sq_address = sq_busy ? context_queue : sq_read_queue;
  assign cq_address = cq_busy ? context_queue : cq_read_queue;

  sram_64x28 u_sq_ctx_0 (
    .clk        (clk),
    .ce         (sq_base_write || sq_read),
    .we         (sq_base_write),
    .address    (sq_address),
    .write_data (base_low),
    .read_data  (sq_word[0])
  );

  sram_64x28 u_sq_ctx_1 (
    .clk        (clk),
    .ce         (sq_base_write || sq_read),
    .we         (sq_base_write),
    .address    (sq_address),
    .write_data (base_high),
    .read_data  (sq_word[1])
  );

  sram_64x28 u_sq_ctx_2 (
    .clk        (clk),
    .ce         (sq_attribute_write || sq_read),
    .we         (sq_attribute_write),
    .address    (sq_address),
    .write_data (attributes),
    .read_data  (sq_word[2])
  );

  sram_64x28 u_cq_ctx_0 (
    .clk        (clk),
    .ce         (cq_base_write || cq_read),
    .we         (cq_base_write),
    .address    (cq_address),
    .write_data (base_low),
    .read_data  (cq_word[0])
  );

  sram_64x28 u_cq_ctx_1 (
    .clk        (clk),
    .ce         (cq_base_write || cq_read),
    .we         (cq_base_write),
    .address    (cq_address),
    .write_data (base_high),
    .read_data  (cq_word[1])
  );

  sram_64x28 u_cq_ctx_2 (
    .clk        (clk),
    .ce         (cq_attribute_write || cq_read),
    .we         (cq_attribute_write),
    .address    (cq_address),
    .write_data (attributes),
    .read_data  (cq_word[2])
  );

  assign sq_base      = {sq_word[1][23:0], sq_word[0]};
  assign sq_size      = sq_word[2][11:0];
  assign cq_base      = {cq_word[1][23:0], cq_word[0]};
  assign cq_vector    = cq_word[2][17:12];
  assign cq_interrupt = cq_word[2][18];

endmodule
