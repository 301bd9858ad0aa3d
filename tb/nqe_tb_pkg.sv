package nqe_tb_pkg;

  localparam int QUEUES = 44;
  localparam int LINKS = 8;
  localparam int TAGS = 256;
  localparam int RECORDS = 4096;

  // transaction-layer packet types
  localparam logic [7:0] TLP_MRD = 8'h20;
  localparam logic [7:0] TLP_MWR = 8'h60;
  localparam logic [7:0] TLP_CPLD = 8'h4A;
  localparam logic [7:0] TLP_CPL = 8'h0A;

  // return link packet types
  localparam int RET_COMPLETION = 1;
  localparam int RET_SQ_BASE = 2;
  localparam int RET_SQ_ATTR = 3;
  localparam int RET_CQ_BASE = 4;
  localparam int RET_CQ_ATTR = 5;
  localparam int RET_QUEUE_CONTROL = 6;
  localparam int RET_ARBITRATION = 7;
  localparam int RET_COALESCING = 8;
  localparam int RET_VECTOR_CONFIG = 9;
  localparam int RET_SETTINGS = 10;

  // event codes
  localparam int EVT_DOORBELL_REGISTER = 1;
  localparam int EVT_DOORBELL_VALUE = 2;
  localparam int EVT_SQ_DRAINED = 3;
  localparam int EVT_CQ_DRAINED = 4;
  localparam int EVT_READ_ERROR = 5;
  localparam int EVT_TAG_UNKNOWN = 6;
  localparam int EVT_CONFIG_REFUSED = 7;
  localparam int EVT_INVALID_PACKET = 8;
  localparam int EVT_READ_UNKNOWN = 9;
  localparam int EVT_LOST = 15;

  localparam logic [7:0] OPC_IDENTIFY = 8'h06;
  localparam logic [7:0] OPC_AER = 8'h0C;

  function automatic logic [127:0] tlp_header(input logic [7:0] kind, input int dwords, input logic [7:0] tag,
                                              input logic [2:0] status, input int byte_count,
                                              input logic [3:0] byte_enables, input logic [63:0] address);
    logic [127:0] header;
    header = '0;
    header[7:0] = kind;
    header[17:8] = dwords[9:0];
    header[31:24] = tag;
    header[34:32] = status;
    header[59:48] = byte_count[11:0];
    header[63:60] = byte_enables;
    header[127:64] = address;
    return header;
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // the odd multiplier keeps identifiers distinct over any 65536 consecutive entries
  function automatic logic [15:0] command_id(input int queue, input int generation, input int index);
    int value;
    value = index * 40503 + generation * 59 + queue * 4660;
    return value[15:0];
  endfunction

  function automatic logic [7:0] default_opcode(input int queue, input int generation, input int index);
    logic [31:0] hash;
    if (queue == 0)
      return OPC_IDENTIFY;
    hash = mix(32'(queue * 131 + generation * 7919 + index * 3));
    return hash[7:0];
  endfunction

  // dword 1 carries queue, generation and index so that the back ends can tell entries apart
  function automatic logic [511:0] sq_entry(input int queue, input int generation, input int index,
                                            input logic [7:0] opcode);
    logic [511:0] entry;
    logic [31:0] hash;
    hash = mix(32'(queue * 977 + generation * 65537 + index));
    entry[7:0] = opcode;
    entry[15:8] = hash[7:0];
    entry[31:16] = command_id(queue, generation, index);
    entry[39:32] = index[7:0];
    entry[47:40] = index[15:8];
    entry[55:48] = generation[7:0];
    entry[63:56] = queue[7:0];
    for (int k = 2; k < 16; k++)
      entry[32*k +: 32] = mix(32'(hash + k * 16'h9E37));
    return entry;
  endfunction

  function automatic logic [63:0] ret_packet(input int kind, input int queue, input logic [51:0] fields);
    logic [63:0] packet;
    packet = '0;
    packet[51:0] = fields;
    packet[57:52] = queue[5:0];
    packet[63:60] = kind[3:0];
    return packet;
  endfunction

endpackage
