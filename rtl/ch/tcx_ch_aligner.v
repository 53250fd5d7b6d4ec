module tcx_ch_aligner (
    input  wire         clk,
    input  wire         reset,
    input  wire [255:0] beat_data,
    input  wire [15:0]  beat_flags,
    input  wire         beat_mark,
    input  wire         beat_valid,
    input  wire         drain,
    input  wire [2:0]   cfg_cut_len,

    output reg          gap,
    output reg          first_valid,
    output reg          first_long,
    output reg  [2:0]   first_count,
    output reg  [127:0] first_header,
    output reg  [127:0] first_cut,
    output reg          second_valid,
    output reg          second_long,
    output reg  [1:0]   second_count,
    output reg  [127:0] second_header,
    output reg  [95:0]  second_cut,

    output reg          evt_beat,
    output reg  [1:0]   evt_tlp,
    output reg          evt_loss,
    output reg          evt_framing,
    output wire         busy
);

    integer dword;

    wire [7:0] start_flag = beat_flags[7:0];
    wire [7:0] end_flag = beat_flags[15:8];
    wire [2:0] cut_limit = (cfg_cut_len > 3'd4) ? 3'd4 : cfg_cut_len;

    // Fmt bit 29 of every dword, read where the dword is header dword 0
    wire [7:0] long_bit;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_long_bit
            assign long_bit[lane] = beat_data[32*lane+29];
        end
    endgenerate

    // TLP carried over from earlier beats, position counts its dwords from the token and
    // stops at 9, which is past every completion point
    reg tlp_open;
    reg [3:0] tlp_position;
    reg tlp_long;
    reg [2:0] tlp_cut;

    wire carried_open = tlp_open & ~beat_mark;
    wire carried_long = (tlp_position == 4'd1) ? long_bit[0] : tlp_long;

    // A1: every start and dword pair sits at a fixed distance, so each test below is
    // a comparison against a constant and the whole beat is resolved in parallel.
    wire [3:0] carried_head = 4'd3 + {3'd0, carried_long};
    wire [3:0] carried_target = carried_head + {1'b0, tlp_cut};

    reg [8:0] open_before;
    reg [7:0] in_tlp;
    reg [7:0] complete;
    reg [7:0] framing_at;
    reg [31:0] start_at;
    reg [7:0] long_at;
    reg [23:0] count_at;
    reg [7:0] last_start_at;

    reg quiet;
    reg alive;
    reg event_here;
    reg header_long;
    reg [3:0] header_end;
    reg [3:0] target;
    reg [4:0] position;
    reg [2:0] count;
    integer token;
    integer other;

    always @* begin
        for (dword = 0; dword <= 8; dword = dword + 1) begin
            // the carried TLP, untouched by starts and ends ahead of this dword
            quiet = carried_open;
            for (other = 0; other < dword; other = other + 1) begin
                quiet = quiet & ~start_flag[other] & ~end_flag[other];
            end
            open_before[dword] = quiet;
            // a TLP started at token and not ended or replaced since
            for (token = 0; token < dword; token = token + 1) begin
                quiet = start_flag[token];
                for (other = token; other < dword; other = other + 1) begin
                    quiet = quiet & ~end_flag[other];
                    if (other > token)
                        quiet = quiet & ~start_flag[other];
                end
                open_before[dword] = open_before[dword] | quiet;
            end
        end

        for (dword = 0; dword < 8; dword = dword + 1) begin
            in_tlp[dword] = start_flag[dword] | open_before[dword];
            complete[dword] = 1'b0;
            framing_at[dword] = start_flag[dword] & open_before[dword];
            start_at[4*dword +: 4] = 4'd0;
            long_at[dword] = 1'b0;
            count_at[3*dword +: 3] = 3'd0;

            // carried TLP, at position tlp_position + dword
            alive = carried_open;
            for (other = 0; other < dword; other = other + 1) begin
                alive = alive & ~start_flag[other] & ~end_flag[other];
            end
            alive = alive & ~start_flag[dword];
            position = {1'b0, tlp_position} + dword[4:0];
            if (tlp_cut == 3'd0)
                event_here = alive & (position == {1'b0, carried_head}) & ~end_flag[dword];
            else
                event_here = alive & ((position == {1'b0, carried_target})
                           | (end_flag[dword] & (position > {1'b0, carried_head}) & (position < {1'b0, carried_target})));
            if (tlp_cut == 3'd0)
                count = 3'd0;
            else if (end_flag[dword])
                count = position[2:0] - carried_head[2:0] - 3'd1;
            else
                count = tlp_cut;
            complete[dword] = event_here;
            framing_at[dword] = framing_at[dword] | (alive & end_flag[dword] & (position <= {1'b0, carried_head}));
            if (event_here) begin
                start_at[4*dword +: 4] = 4'd8 - tlp_position;
                long_at[dword] = carried_long;
                count_at[3*dword +: 3] = count;
            end

            // TLPs started in this beat
            for (token = 0; token <= dword; token = token + 1) begin
                alive = start_flag[token];
                for (other = token; other < dword; other = other + 1) begin
                    alive = alive & ~end_flag[other] & ~start_flag[other+1];
                end
                header_long = (token < 7) ? long_bit[(token+1) % 8] : 1'b0;
                header_end = 4'd3 + {3'd0, header_long};
                target = header_end + {1'b0, cut_limit};
                position = dword[4:0] - token[4:0];
                if (cut_limit == 3'd0)
                    event_here = alive & (position == {1'b0, header_end}) & ~end_flag[dword];
                else
                    event_here = alive & ((position == {1'b0, target})
                               | (end_flag[dword] & (position > {1'b0, header_end}) & (position < {1'b0, target})));
                if (cut_limit == 3'd0)
                    count = 3'd0;
                else if (end_flag[dword])
                    count = position[2:0] - header_end[2:0] - 3'd1;
                else
                    count = cut_limit;
                complete[dword] = complete[dword] | event_here;
                framing_at[dword] = framing_at[dword] | (alive & end_flag[dword] & (position <= {1'b0, header_end}));
                if (event_here) begin
                    start_at[4*dword +: 4] = 4'd8 + token[3:0];
                    long_at[dword] = header_long;
                    count_at[3*dword +: 3] = count;
                end
            end

            // dwords of a marked beat ahead of its first start are ignored
            quiet = beat_mark;
            for (other = 0; other <= dword; other = other + 1) begin
                quiet = quiet & ~start_flag[other];
            end
            framing_at[dword] = framing_at[dword] | (end_flag[dword] & ~in_tlp[dword] & ~quiet);

            last_start_at[dword] = start_flag[dword];
            for (other = dword + 1; other < 8; other = other + 1) begin
                last_start_at[dword] = last_start_at[dword] & ~start_flag[other];
            end
        end
    end

    // first two completions of the beat, one-hot
    reg [7:0] first_select;
    reg [7:0] second_select;
    reg [7:0] completed_below;
    reg [7:0] first_below;

    always @* begin
        for (dword = 0; dword < 8; dword = dword + 1) begin
            completed_below[dword] = 1'b0;
            first_below[dword] = 1'b0;
            for (other = 0; other < dword; other = other + 1) begin
                completed_below[dword] = completed_below[dword] | complete[other];
            end
        end
        for (dword = 0; dword < 8; dword = dword + 1) begin
            first_select[dword] = complete[dword] & ~completed_below[dword];
            for (other = 0; other < dword; other = other + 1) begin
                first_below[dword] = first_below[dword] | (complete[other] & completed_below[other]);
            end
            second_select[dword] = complete[dword] & completed_below[dword] & ~first_below[dword];
        end
    end

    reg [3:0] first_start;
    reg first_long_next;
    reg [2:0] first_count_next;
    reg [3:0] second_start_full;
    reg second_long_next;
    reg [2:0] second_count_full;
    reg [3:0] last_start;
    reg last_long;

    always @* begin
        first_start = 4'd0;
        first_long_next = 1'b0;
        first_count_next = 3'd0;
        second_start_full = 4'd0;
        second_long_next = 1'b0;
        second_count_full = 3'd0;
        last_start = 4'd0;
        last_long = 1'b0;
        for (dword = 0; dword < 8; dword = dword + 1) begin
            first_start = first_start | ({4{first_select[dword]}} & start_at[4*dword +: 4]);
            first_long_next = first_long_next | (first_select[dword] & long_at[dword]);
            first_count_next = first_count_next | ({3{first_select[dword]}} & count_at[3*dword +: 3]);
            second_start_full = second_start_full | ({4{second_select[dword]}} & start_at[4*dword +: 4]);
            second_long_next = second_long_next | (second_select[dword] & long_at[dword]);
            second_count_full = second_count_full | ({3{second_select[dword]}} & count_at[3*dword +: 3]);
            last_start = last_start | ({4{last_start_at[dword]}} & dword[3:0]);
            if (dword < 7)
                last_long = last_long | (last_start_at[dword] & long_bit[(dword+1) % 8]);
        end
    end

    wire first_found = |complete;
    wire second_found = |second_select;
    wire [2:0] second_start = second_start_full[2:0];

    wire [3:0] open_target = 4'd3 + {3'd0, tlp_long} + {1'b0, tlp_cut};
    wire abandon = ~beat_valid & drain & tlp_open;
    wire abandon_incomplete = abandon & (tlp_position <= open_target);

    always @(posedge clk) begin
        if (reset) begin
            tlp_open <= 1'b0;
        end else if (beat_valid) begin
            tlp_open <= open_before[8];
        end else if (drain) begin
            tlp_open <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (beat_valid) begin
            if (|start_flag) begin
                tlp_position <= 4'd8 - last_start;
                tlp_long <= last_long;
                tlp_cut <= cut_limit;
            end else begin
                tlp_position <= 4'd9;
                tlp_long <= carried_long;
            end
        end
    end

    // A1 to A2
    reg [255:0] current_beat;
    reg [255:0] previous_beat;
    reg a2_gap;
    reg a2_first_valid;
    reg [3:0] a2_first_start;
    reg a2_first_long;
    reg [2:0] a2_first_count;
    reg a2_second_valid;
    reg [2:0] a2_second_start;
    reg a2_second_long;
    reg [1:0] a2_second_count;

    // the beat register holds between reads, so the previous beat is the last one read
    always @(posedge clk) begin
        current_beat <= beat_data;
        previous_beat <= current_beat;
        a2_first_start <= first_start;
        a2_first_long <= first_long_next;
        a2_first_count <= first_count_next;
        a2_second_start <= second_start;
        a2_second_long <= second_long_next;
        a2_second_count <= second_count_full[1:0];
    end

    always @(posedge clk) begin
        if (reset) begin
            a2_gap <= 1'b0;
            a2_first_valid <= 1'b0;
            a2_second_valid <= 1'b0;
            evt_beat <= 1'b0;
            evt_tlp <= 2'd0;
            evt_loss <= 1'b0;
            evt_framing <= 1'b0;
        end else begin
            a2_gap <= (beat_valid & beat_mark) | abandon_incomplete;
            a2_first_valid <= beat_valid & first_found;
            a2_second_valid <= beat_valid & second_found;
            evt_beat <= beat_valid;
            evt_tlp <= {1'b0, beat_valid & first_found} + {1'b0, beat_valid & second_found};
            evt_loss <= beat_valid & beat_mark;
            evt_framing <= beat_valid & (|framing_at);
        end
    end

    // A2: gather from the window of the previous and current beats
    wire [511:0] window = {current_beat, previous_beat};
    wire [4:0] first_offset = {1'b0, a2_first_start} + 5'd1;
    wire [511:0] first_shifted = window >> {first_offset, 5'b00000};
    wire [255:0] first_body = first_shifted[255:0];
    wire [127:0] first_cut_raw = a2_first_long ? first_body[255:128] : first_body[223:96];

    wire [3:0] second_offset = {1'b0, a2_second_start} + 4'd1;
    wire [255:0] second_shifted = current_beat >> {second_offset, 5'b00000};
    wire [191:0] second_body = second_shifted[191:0];
    wire [95:0] second_cut_raw = a2_second_long ? {32'd0, second_body[191:128]} : second_body[191:96];

    reg [127:0] first_cut_kept;
    reg [95:0] second_cut_kept;

    always @* begin
        for (dword = 0; dword < 4; dword = dword + 1) begin
            first_cut_kept[32*dword +: 32] = (dword < a2_first_count) ? first_cut_raw[32*dword +: 32] : 32'd0;
        end
        for (dword = 0; dword < 3; dword = dword + 1) begin
            second_cut_kept[32*dword +: 32] = (dword < a2_second_count) ? second_cut_raw[32*dword +: 32] : 32'd0;
        end
    end

    always @(posedge clk) begin
        first_long <= a2_first_long;
        first_count <= a2_first_count;
        first_header <= first_body[127:0];
        first_cut <= first_cut_kept;
        second_long <= a2_second_long;
        second_count <= a2_second_count;
        second_header <= second_body[127:0];
        second_cut <= second_cut_kept;
    end

    always @(posedge clk) begin
        if (reset) begin
            gap <= 1'b0;
            first_valid <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            gap <= a2_gap;
            first_valid <= a2_first_valid;
            second_valid <= a2_second_valid;
        end
    end

    assign busy = tlp_open | a2_gap | a2_first_valid | gap | first_valid;

endmodule
