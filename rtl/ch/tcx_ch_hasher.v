module tcx_ch_hasher (
    input  wire         clk,
    input  wire         reset,

    input  wire         gap_in,
    input  wire         first_valid_in,
    input  wire         first_long_in,
    input  wire [2:0]   first_count_in,
    input  wire [127:0] first_header_in,
    input  wire [127:0] first_cut_in,
    input  wire         second_valid_in,
    input  wire         second_long_in,
    input  wire [1:0]   second_count_in,
    input  wire [127:0] second_header_in,
    input  wire [95:0]  second_cut_in,

    output reg          gap,
    output reg          first_valid,
    output reg          first_long,
    output reg  [2:0]   first_count,
    output reg  [127:0] first_header,
    output reg  [127:0] first_cut,
    output reg  [31:0]  first_hash,
    output reg          first_bank,
    output reg  [6:0]   first_index,
    output reg          second_valid,
    output reg          second_lookup,
    output reg          second_long,
    output reg  [1:0]   second_count,
    output reg  [127:0] second_header,
    output reg  [95:0]  second_cut,
    output reg  [31:0]  second_hash,
    output reg          second_bank,
    output reg  [6:0]   second_index,

    output wire [1:0]   read_enable,
    output wire [13:0]  read_address,
    output wire         busy
);

    // CRC-32C, reflected, of the 16-byte zero-padded cut with dword 0 byte 0 first.
    // Each result bit is the XOR of a fixed set of cut bits, so the tree is balanced.
    localparam [31:0] POLYNOMIAL = 32'h82F6_3B78;

    function [31:0] crc_step;
        input [31:0] remainder;
        begin
            crc_step = (remainder >> 1) ^ (POLYNOMIAL & {32{remainder[0]}});
        end
    endfunction

    function [127:0] crc_row;
        input [4:0] result_bit;
        integer position;
        reg [31:0] remainder;
        begin
            remainder = POLYNOMIAL;
            for (position = 127; position >= 0; position = position - 1) begin
                crc_row[position] = remainder[result_bit];
                remainder = crc_step(remainder);
            end
        end
    endfunction

    function [31:0] crc_of_zeros;
        input integer steps;
        integer step;
        reg [31:0] remainder;
        begin
            remainder = 32'hFFFF_FFFF;
            for (step = 0; step < steps; step = step + 1) begin
                remainder = crc_step(remainder);
            end
            crc_of_zeros = ~remainder;
        end
    endfunction

    localparam [31:0] CRC_ZERO_CUT = crc_of_zeros(128);

    wire [28:0] first_crc;
    wire [28:0] second_crc;

    genvar result_bit;
    generate
        for (result_bit = 0; result_bit < 29; result_bit = result_bit + 1) begin : g_crc
            localparam [127:0] ROW = crc_row(result_bit[4:0]);
            assign first_crc[result_bit] = CRC_ZERO_CUT[result_bit] ^ (^(first_cut_in & ROW));
            assign second_crc[result_bit] = CRC_ZERO_CUT[result_bit] ^ (^(second_cut_in & ROW[95:0]));
        end
    endgenerate

    // H1: payload hash and dictionary slot
    wire [7:0] first_hash8 = first_header_in[31:24] ^ first_header_in[63:56] ^ first_header_in[55:48];
    wire [7:0] second_hash8 = second_header_in[31:24] ^ second_header_in[63:56] ^ second_header_in[55:48];

    reg h1_gap;
    reg h1_first_valid;
    reg h1_first_long;
    reg [2:0] h1_first_count;
    reg [127:0] h1_first_header;
    reg [127:0] h1_first_cut;
    reg [31:0] h1_first_hash;
    reg [7:0] h1_first_hash8;
    reg h1_second_valid;
    reg h1_second_long;
    reg [1:0] h1_second_count;
    reg [127:0] h1_second_header;
    reg [95:0] h1_second_cut;
    reg [31:0] h1_second_hash;
    reg [7:0] h1_second_hash8;

    always @(posedge clk) begin
        h1_first_long <= first_long_in;
        h1_first_count <= first_count_in;
        h1_first_header <= first_header_in;
        h1_first_cut <= first_cut_in;
        h1_first_hash <= {first_count_in, first_crc};
        h1_first_hash8 <= first_hash8;
        h1_second_long <= second_long_in;
        h1_second_count <= second_count_in;
        h1_second_header <= second_header_in;
        h1_second_cut <= second_cut_in;
        h1_second_hash <= {1'b0, second_count_in, second_crc};
        h1_second_hash8 <= second_hash8;
    end

    always @(posedge clk) begin
        if (reset) begin
            h1_gap <= 1'b0;
            h1_first_valid <= 1'b0;
            h1_second_valid <= 1'b0;
        end else begin
            h1_gap <= gap_in;
            h1_first_valid <= first_valid_in;
            h1_second_valid <= second_valid_in;
        end
    end

    // H2: bank conflict, the second record of a group then goes plain
    wire conflict = h1_first_valid & (h1_first_hash8[7] == h1_second_hash8[7]);
    wire second_lookup_next = h1_second_valid & ~conflict;

    wire [1:0] first_bank_select = {h1_first_hash8[7], ~h1_first_hash8[7]};
    wire [1:0] second_bank_select = {h1_second_hash8[7], ~h1_second_hash8[7]};
    wire [1:0] first_reads = {2{h1_first_valid}} & first_bank_select;
    wire [1:0] second_reads = {2{second_lookup_next}} & second_bank_select;

    assign read_enable = first_reads | second_reads;
    assign read_address[6:0] = first_reads[0] ? h1_first_hash8[6:0] : h1_second_hash8[6:0];
    assign read_address[13:7] = first_reads[1] ? h1_first_hash8[6:0] : h1_second_hash8[6:0];

    always @(posedge clk) begin
        first_long <= h1_first_long;
        first_count <= h1_first_count;
        first_header <= h1_first_header;
        first_cut <= h1_first_cut;
        first_hash <= h1_first_hash;
        first_bank <= h1_first_hash8[7];
        first_index <= h1_first_hash8[6:0];
        second_long <= h1_second_long;
        second_count <= h1_second_count;
        second_header <= h1_second_header;
        second_cut <= h1_second_cut;
        second_hash <= h1_second_hash;
        second_bank <= h1_second_hash8[7];
        second_index <= h1_second_hash8[6:0];
    end

    always @(posedge clk) begin
        if (reset) begin
            gap <= 1'b0;
            first_valid <= 1'b0;
            second_valid <= 1'b0;
            second_lookup <= 1'b0;
        end else begin
            gap <= h1_gap;
            first_valid <= h1_first_valid;
            second_valid <= h1_second_valid;
            second_lookup <= second_lookup_next;
        end
    end

    assign busy = h1_gap | h1_first_valid | gap | first_valid;

endmodule
