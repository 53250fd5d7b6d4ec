module tcx_ch_packer (
    input  wire         clk,
    input  wire         reset,
    input  wire         resync_apply,
    input  wire [2:0]   cfg_age_limit,

    input  wire         gap_in,
    input  wire [279:0] first_bytes,
    input  wire [5:0]   first_length,
    input  wire [215:0] second_bytes,
    input  wire [4:0]   second_length,

    output reg          overflow_clear,
    output reg  [255:0] out_data,
    output reg          out_valid,
    output wire         busy
);

    // the buffer keeps what is left after a slot leaves, the merge adds one cycle of input
    localparam BUFFER_BYTES = 63;
    localparam MERGE_BYTES = 91;
    localparam AREA_BYTES = 28;

    integer row;
    integer run_position;
    integer merge_position;
    integer area_position;

    wire clear = resync_apply | overflow_clear;

    // P1: gap record, first record and second record in one run of bytes
    wire gap_now = overflow_clear | (gap_in & ~clear);
    wire [5:0] first_kept = clear ? 6'd0 : first_length;
    wire [4:0] second_kept = clear ? 5'd0 : second_length;
    wire [5:0] gap_length = gap_now ? 6'd3 : 6'd0;
    wire [303:0] lead = gap_now ? {first_bytes, 24'h000003} : {24'd0, first_bytes};
    wire [5:0] second_offset = gap_length + first_kept;
    wire [519:0] second_placed = {304'd0, second_bytes} << {second_offset, 3'b000};
    wire [37:0] before_second = ~({38{1'b1}} << second_offset);
    reg [519:0] run_bytes;

    always @* begin
        run_bytes = second_placed;
        for (run_position = 0; run_position < 38; run_position = run_position + 1) begin
            if (before_second[run_position])
                run_bytes[8*run_position +: 8] = lead[8*run_position +: 8];
        end
    end
    wire [6:0] run_length = {1'b0, second_offset} + {2'b00, second_kept};
    wire lead_has_two = gap_now & (first_kept != 6'd0);

    reg [519:0] p2_bytes;
    reg [6:0] p2_length;
    reg [7:0] p2_length_past_area;
    reg [7:0] p2_length_past_merge;
    reg [5:0] p2_second_start;
    reg p2_second_valid;
    reg [5:0] p2_third_start;
    reg p2_third_valid;

    always @(posedge clk) begin
        p2_bytes <= run_bytes;
        p2_length_past_area <= {1'b0, run_length} - AREA_BYTES;
        p2_length_past_merge <= {1'b0, run_length} - (MERGE_BYTES + 1);
        p2_second_start <= lead_has_two ? 6'd3 : second_offset;
        p2_third_start <= second_offset;
    end

    always @(posedge clk) begin
        if (reset) begin
            p2_length <= 7'd0;
            p2_second_valid <= 1'b0;
            p2_third_valid <= 1'b0;
        end else begin
            p2_length <= run_length;
            p2_second_valid <= lead_has_two | (second_kept != 5'd0);
            p2_third_valid <= lead_has_two & (second_kept != 5'd0);
        end
    end

    // P2: append at the fill level, then emit a slot when full or aged
    reg [8*BUFFER_BYTES-1:0] buffer;
    reg [5:0] level;
    reg [2:0] row_first_valid;
    reg [14:0] row_first;
    reg [8:0] row_age;
    reg resync_pending;

    // the fill level after the append, and its distance past one area and past the merge width
    wire [7:0] total = {2'b00, level} + {1'b0, p2_length};
    wire [7:0] total_past_area = {2'b00, level} + p2_length_past_area;
    wire [7:0] total_past_merge = {2'b00, level} + p2_length_past_merge;
    wire [6:0] level_past_area = {1'b0, level} - AREA_BYTES;
    wire fits = total_past_merge[7];
    wire accept = ~clear & fits;
    wire overflow = ~clear & (p2_length != 7'd0) & ~fits;
    wire [6:0] content = accept ? total[6:0] : {1'b0, level};

    wire [8*MERGE_BYTES-1:0] appended = {208'd0, p2_bytes} << {level, 3'b000};
    wire [BUFFER_BYTES-1:0] below_level = ~({BUFFER_BYTES{1'b1}} << level);
    reg [8*MERGE_BYTES-1:0] merged;

    always @* begin
        merged = appended;
        for (merge_position = 0; merge_position < BUFFER_BYTES; merge_position = merge_position + 1) begin
            if (below_level[merge_position])
                merged[8*merge_position +: 8] = buffer[8*merge_position +: 8];
        end
    end

    wire [2:0] age_limit = (cfg_age_limit == 3'd0) ? 3'd1 : cfg_age_limit;
    wire slot_full = accept ? ~total_past_area[7] : ~level_past_area[6];
    wire slot_aged = (level != 6'd0) & (row_age[2:0] >= age_limit);
    wire emit = ~resync_apply & (slot_full | slot_aged);

    wire [AREA_BYTES-1:0] within_content = ~({AREA_BYTES{1'b1}} << content);
    reg [8*AREA_BYTES-1:0] area;

    always @* begin
        for (area_position = 0; area_position < AREA_BYTES; area_position = area_position + 1) begin
            area[8*area_position +: 8] = within_content[area_position] ? merged[8*area_position +: 8] : 8'd0;
        end
    end

    wire [5:0] level_after_emit = ~slot_full ? 6'd0 : accept ? total_past_area[5:0] : level_past_area[5:0];

    // first record start and oldest byte of every 28-byte row
    function [6:0] row_place;
        input [6:0] place;
        begin
            if (place >= 7'd84)
                row_place = {2'd3, place[4:0] - 5'd20};
            else if (place >= 7'd56)
                row_place = {2'd2, place[4:0] - 5'd24};
            else if (place >= 7'd28)
                row_place = {2'd1, place[4:0] - 5'd28};
            else
                row_place = {2'd0, place[4:0]};
        end
    endfunction

    wire [6:0] start_a = row_place({1'b0, level});
    wire [6:0] start_b = row_place({1'b0, level} + {1'b0, p2_second_start});
    wire [6:0] start_c = row_place({1'b0, level} + {1'b0, p2_third_start});
    wire start_a_valid = accept & (p2_length != 7'd0);
    wire start_b_valid = accept & p2_second_valid;
    wire start_c_valid = accept & p2_third_valid;

    reg [3:0] merged_first_valid;
    reg [19:0] merged_first;
    reg [11:0] merged_age;
    reg [2:0] older_age;
    reg older_present;

    always @* begin
        for (row = 0; row < 4; row = row + 1) begin
            if (row < 3 && row_first_valid[row % 3]) begin
                merged_first_valid[row] = 1'b1;
                merged_first[5*row +: 5] = row_first[5*(row % 3) +: 5];
            end else if (start_a_valid && start_a[6:5] == row[1:0]) begin
                merged_first_valid[row] = 1'b1;
                merged_first[5*row +: 5] = start_a[4:0];
            end else if (start_b_valid && start_b[6:5] == row[1:0]) begin
                merged_first_valid[row] = 1'b1;
                merged_first[5*row +: 5] = start_b[4:0];
            end else if (start_c_valid && start_c[6:5] == row[1:0]) begin
                merged_first_valid[row] = 1'b1;
                merged_first[5*row +: 5] = start_c[4:0];
            end else begin
                merged_first_valid[row] = 1'b0;
                merged_first[5*row +: 5] = 5'd31;
            end

            older_age = row_age[3*(row % 3) +: 3];
            case (row)
                0: older_present = level != 6'd0;
                1: older_present = level > 6'd28;
                2: older_present = level > 6'd56;
                default: older_present = 1'b0;
            endcase
            if (older_present)
                merged_age[3*row +: 3] = (older_age == 3'd7) ? 3'd7 : older_age + 3'd1;
            else
                merged_age[3*row +: 3] = 3'd1;
        end
    end

    always @(posedge clk) begin
        if (emit)
            buffer <= merged[8*MERGE_BYTES-1:8*AREA_BYTES];
        else
            buffer <= merged[8*BUFFER_BYTES-1:0];
    end

    always @(posedge clk) begin
        if (reset | resync_apply) begin
            level <= 6'd0;
            row_first_valid <= 3'b000;
        end else if (emit) begin
            level <= level_after_emit;
            row_first_valid <= merged_first_valid[3:1];
        end else begin
            level <= content[5:0];
            row_first_valid <= merged_first_valid[2:0];
        end
    end

    always @(posedge clk) begin
        if (emit) begin
            row_first <= merged_first[19:5];
            row_age <= merged_age[11:3];
        end else begin
            row_first <= merged_first[14:0];
            row_age <= merged_age[8:0];
        end
    end

    // A run that does not fit is dropped, which only a stream of TLPs cut short by framing
    // errors can cause. The dictionary is cleared at the next edge and a gap record sent, so
    // no record coded against a dropped one reaches the decoder.
    always @(posedge clk) begin
        if (reset) begin
            overflow_clear <= 1'b0;
        end else begin
            overflow_clear <= overflow;
        end
    end

    // O: slot header with kind 1, channel and time left to the top
    always @(posedge clk) begin
        if (reset) begin
            resync_pending <= 1'b0;
        end else if (resync_apply) begin
            resync_pending <= 1'b1;
        end else if (emit) begin
            resync_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= emit;
        end
    end

    always @(posedge clk) begin
        out_data <= {area, 5'd0, 3'd1, 2'd0, resync_pending, merged_first[4:0], 16'd0};
    end

    assign busy = (level != 6'd0) | (p2_length != 7'd0) | overflow_clear;

endmodule
