module tcx_ch_encoder (
    input  wire         clk,
    input  wire         reset,
    input  wire         clear,

    input  wire         gap_in,
    input  wire         first_valid_in,
    input  wire [5:0]   first_mask,
    input  wire         first_repeat,
    input  wire         first_bank,
    input  wire [6:0]   first_index,
    input  wire         first_long,
    input  wire [2:0]   first_count,
    input  wire [127:0] first_header,
    input  wire [127:0] first_cut,
    input  wire         second_valid_in,
    input  wire         second_lookup,
    input  wire [5:0]   second_mask,
    input  wire         second_repeat,
    input  wire         second_bank,
    input  wire [6:0]   second_index,
    input  wire         second_long,
    input  wire [1:0]   second_count,
    input  wire [127:0] second_header,
    input  wire [95:0]  second_cut,

    output reg          gap,
    output reg  [279:0] first_bytes,
    output reg  [5:0]   first_length,
    output reg  [215:0] second_bytes,
    output reg  [4:0]   second_length,
    output wire         busy
);


    function [2:0] ones;
        input [5:0] mask;
        begin
            ones = {2'b00, mask[0]} + {2'b00, mask[1]} + {2'b00, mask[2]}
                 + {2'b00, mask[3]} + {2'b00, mask[4]} + {2'b00, mask[5]};
        end
    endfunction

    // sent fields close up from the top, one halfword per field left out
    function [95:0] close_fields;
        input [95:0] fields;
        input [5:0] mask;
        integer hole;
        reg [95:0] closed;
        reg [95:0] below;
        begin
            closed = fields;
            for (hole = 5; hole >= 0; hole = hole - 1) begin
                below = (96'd1 << (16 * hole)) - 96'd1;
                if (!mask[hole])
                    closed = (closed & below) | ((closed >> 16) & ~below);
            end
            close_fields = closed;
        end
    endfunction

    // first record
    wire [2:0] first_fields = ones(first_mask);
    wire [95:0] first_sent = close_fields(first_header[95:0], first_mask);
    wire [159:0] first_upper = first_long ? {first_cut, first_header[127:96]} : {32'd0, first_cut};
    wire [255:0] first_tail = {96'd0, first_upper} << {first_fields, 4'b0000};
    wire [255:0] first_body = first_tail | {160'd0, first_sent};
    wire [1:0] first_kind = 2'd1;
    wire [23:0] first_record_header = {3'b000, first_long, first_count, first_index, first_bank, first_repeat, first_mask, first_kind};
    // the cut is sent in every record: an entry holds only the payload hash, so a repeat proves no equal cut
    wire [5:0] first_length_next = 6'd3 + {2'b00, first_fields, 1'b0} + {3'b000, first_long, 2'b00} + {1'b0, first_count, 2'b00};

    // second record, plain when it meets a busy bank
    wire [2:0] second_fields = ones(second_mask);
    wire [95:0] second_sent = close_fields(second_header[95:0], second_mask);
    wire [127:0] second_upper = second_long ? {second_cut, second_header[127:96]} : {32'd0, second_cut};
    wire [191:0] second_tail = {64'd0, second_upper} << {second_fields, 4'b0000};
    wire [191:0] second_body = second_tail | {96'd0, second_sent};
    wire [1:0] second_kind = second_lookup ? 2'd1 : 2'd2;
    wire [23:0] second_record_header = {3'b000, second_long, 1'b0, second_count, second_index, second_bank, second_repeat, second_mask, second_kind};
    wire [4:0] second_length_next = 5'd3 + {1'b0, second_fields, 1'b0} + {2'b00, second_long, 2'b00} + {1'b0, second_count, 2'b00};

    always @(posedge clk) begin
        first_bytes <= {first_body, first_record_header};
        second_bytes <= {second_body, second_record_header};
    end

    always @(posedge clk) begin
        if (reset | clear) begin
            gap <= 1'b0;
            first_length <= 6'd0;
            second_length <= 5'd0;
        end else begin
            gap <= gap_in;
            first_length <= first_valid_in ? first_length_next : 6'd0;
            second_length <= second_valid_in ? second_length_next : 5'd0;
        end
    end

    assign busy = gap | (first_length != 6'd0);

endmodule
