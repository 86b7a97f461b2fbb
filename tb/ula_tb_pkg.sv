// Reference functions of the testbench, written from the interface document
package ula_tb_pkg;

  localparam logic [31:0] ID_VALUE = 32'h554C_4101;
  localparam int SN_MODULUS = 1 << 18;
  localparam int SN_HALF = 1 << 17;
  localparam int MAX_LENGTH = 65492;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // register units
  localparam logic [2:0] UNIT_TOP = 3'd0;
  localparam logic [2:0] UNIT_ENCAP = 3'd5;

  // expected egress entry
  typedef struct packed {
    logic [95:0]  desc;
    logic [351:0] hdr;
    logic [351:0] other_hdr;
    bit           either;
    bit           in_order;
    int           arrive;
    longint       not_before;
    longint       not_after;
  } expect_t;

  // leg queue entry
  typedef struct packed {
    logic [95:0] desc;
    longint      not_before;
  } leg_item_t;

  // packet with its send time
  typedef struct packed {
    longint      at;
    int          leg;
    logic [95:0] desc;
  } timed_t;

  // register access
  typedef struct packed {
    int          id;
    bit          write;
    logic [15:0] addr;
    logic [31:0] wdata;
    int          max_latency;
  } cfg_op_t;

  function automatic logic [7:0] hash0(input logic [14:0] key);
    return key[7:0] ^ {1'b0, key[14:8]};
  endfunction

  function automatic logic [7:0] hash1(input logic [14:0] key);
    return key[14:7] ^ {key[0], key[1], key[2], key[3], key[4], key[5], key[6], 1'b1};
  endfunction

  function automatic logic [17:0] sn_add(input logic [17:0] sn, input int delta);
    return 18'((int'(sn) + delta) & (SN_MODULUS - 1));
  endfunction

  function automatic int sn_distance(input logic [17:0] sn, input logic [17:0] next);
    return (int'(sn) - int'(next)) & (SN_MODULUS - 1);
  endfunction

  // Ones' complement checksum over octets 0 to 19, octet 0 in bits 159:152
  function automatic logic [15:0] ip_checksum(input logic [159:0] ip);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < 10; i++) begin
      sum = sum + {16'd0, ip[159-16*i -: 16]};
    end
    sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  // Outer header, octet 0 in bits 351:344
  function automatic logic [351:0] build_header(input logic [127:0] entry, input logic [31:0] local_ip,
                                                input logic [7:0] ttl, input logic [5:0] qfi,
                                                input logic [15:0] payload);
    logic [7:0]   octet [44];
    logic [31:0]  teid;
    logic [31:0]  remote;
    logic [5:0]   dscp;
    logic [15:0]  source_port;
    logic [15:0]  total;
    logic [159:0] ip;
    logic [15:0]  checksum;
    logic [351:0] hdr;

    teid = entry[111:80];
    remote = entry[79:48];
    dscp = entry[47:42];
    source_port = entry[41:26];
    total = 16'd44 + payload;

    // IPv4
    octet[0] = 8'h45;
    octet[1] = {dscp, 2'b00};
    octet[2] = total[15:8];
    octet[3] = total[7:0];
    octet[4] = 8'h00;
    octet[5] = 8'h00;
    octet[6] = 8'h40;
    octet[7] = 8'h00;
    octet[8] = ttl;
    octet[9] = 8'd17;
    octet[10] = 8'h00;
    octet[11] = 8'h00;
    for (int i = 0; i < 4; i++) begin
      octet[12+i] = local_ip[31-8*i -: 8];
      octet[16+i] = remote[31-8*i -: 8];
    end
    for (int i = 0; i < 20; i++) begin
      ip[159-8*i -: 8] = octet[i];
    end
    checksum = ip_checksum(ip);
    octet[10] = checksum[15:8];
    octet[11] = checksum[7:0];

    // UDP
    octet[20] = source_port[15:8];
    octet[21] = source_port[7:0];
    octet[22] = 8'h08;
    octet[23] = 8'h68;
    octet[24] = 8'((16'd24 + payload) >> 8);
    octet[25] = 8'(16'd24 + payload);
    octet[26] = 8'h00;
    octet[27] = 8'h00;

    // GTP-U with sequence, N-PDU and extension fields
    octet[28] = 8'h34;
    octet[29] = 8'hFF;
    octet[30] = 8'((16'd8 + payload) >> 8);
    octet[31] = 8'(16'd8 + payload);
    for (int i = 0; i < 4; i++) begin
      octet[32+i] = teid[31-8*i -: 8];
    end
    octet[36] = 8'h00;
    octet[37] = 8'h00;
    octet[38] = 8'h00;
    octet[39] = 8'h85;

    // PDU session container
    octet[40] = 8'h01;
    octet[41] = 8'h10;
    octet[42] = {2'b00, qfi};
    octet[43] = 8'h00;

    for (int i = 0; i < 44; i++) begin
      hdr[351-8*i -: 8] = octet[i];
    end
    return hdr;
  endfunction

  // Tunnel entry from its fields
  function automatic logic [127:0] make_entry(input bit valid, input logic [14:0] key, input logic [31:0] teid,
                                              input logic [31:0] remote, input logic [5:0] dscp,
                                              input logic [15:0] source_port);
    return {valid, key, teid, remote, dscp, source_port, 26'd0};
  endfunction

  // Egress descriptor of a forwarded packet
  function automatic logic [95:0] egress_desc(input logic [95:0] desc);
    return {5'd0, desc[90:56], desc[55:40] - 16'd1, desc[39:0] + 40'd1};
  endfunction

endpackage
