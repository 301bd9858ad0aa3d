package nqe_pkg;

  // lowest set bit as {found, index}
  function automatic logic [2:0] lowest_set_4(input logic [3:0] request);
    if (request[0]) begin
      return 3'b100;
    end else if (request[1]) begin
      return 3'b101;
    end else if (request[2]) begin
      return 3'b110;
    end else begin
      return {request[3], 2'd3};
    end
  endfunction

  // wider searches go by groups, so that synthesis builds a tree instead of a chain through every bit
  function automatic logic [4:0] lowest_set_16(input logic [15:0] request);
    logic [3:0] group_any;
    logic [2:0] group;
    logic [2:0] member [4];
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |request[4*g +: 4];
      member[g]    = lowest_set_4(request[4*g +: 4]);
    end
    group = lowest_set_4(group_any);
    return {group[2], group[1:0], member[group[1:0]][1:0]};
  endfunction

  function automatic logic [6:0] lowest_set_64(input logic [63:0] request);
    logic [3:0] group_any;
    logic [2:0] group;
    logic [4:0] member [4];
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |request[16*g +: 16];
      member[g]    = lowest_set_16(request[16*g +: 16]);
    end
    group = lowest_set_4(group_any);
    return {group[2], group[1:0], member[group[1:0]][3:0]};
  endfunction

  function automatic logic [8:0] lowest_set_256(input logic [255:0] request);
    logic [15:0] group_any;
    logic [4:0]  group;
    logic [4:0]  member [16];
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |request[16*g +: 16];
      member[g]    = lowest_set_16(request[16*g +: 16]);
    end
    group = lowest_set_16(group_any);
    return {group[4], group[3:0], member[group[3:0]][3:0]};
  endfunction

endpackage
