module tcx_ch_elastic_buffer #(
    parameter DEPTH = 6
) (
    input  wire         rx_clk,
    input  wire         rx_rst_n,
    input  wire [255:0] rx_data,
    input  wire [15:0]  rx_flags,
    input  wire         rx_valid,
    input  wire         capture_enable,
    input  wire         flush_request,
    output reg          stop_ack,

    input  wire         core_clk,
    input  wire         flush,
    output wire         empty,
    output reg  [255:0] beat_data,
    output reg  [15:0]  beat_flags,
    output reg          beat_mark,
    output reg          beat_valid
);

    // pointers count through the middle 2*DEPTH codes of the 4-bit reflected Gray code
    localparam FIRST_INDEX = 8 - DEPTH;
    localparam LAST_INDEX = 7 + DEPTH;
    localparam ENTRY_WIDTH = 273;
    localparam [4:0] DISTANCE_AHEAD = DEPTH;
    localparam [4:0] DISTANCE_WRAPPED = 5'd0 - DISTANCE_AHEAD;

    function [3:0] gray_of;
        input [3:0] index;
        begin
            gray_of = index ^ (index >> 1);
        end
    endfunction

    function [3:0] index_of;
        input [3:0] gray;
        begin
            index_of[3] = gray[3];
            index_of[2] = gray[3] ^ gray[2];
            index_of[1] = gray[3] ^ gray[2] ^ gray[1];
            index_of[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
        end
    endfunction

    function [3:0] index_after;
        input [3:0] index;
        begin
            if (index >= LAST_INDEX)
                index_after = FIRST_INDEX;
            else
                index_after = index + 4'd1;
        end
    endfunction

    function [2:0] address_of;
        input [3:0] index;
        reg [3:0] lap_index;
        begin
            lap_index = index - FIRST_INDEX;
            if (lap_index >= DEPTH)
                lap_index = lap_index - DEPTH;
            address_of = lap_index[2:0];
        end
    endfunction

    reg [ENTRY_WIDTH-1:0] entry [0:DEPTH-1];
    reg [3:0] read_index;
    reg [2:0] read_address;
    reg [3:0] read_gray;

    // rx side controls
    wire rx_reset;
    wire flush_seen;
    wire enable_seen;
    wire [3:0] read_gray_seen;

    tcx_reset_sync u_rx_reset_sync (
        .clk  (rx_clk),
        .rst_n(rx_rst_n),
        .rst  (rx_reset)
    );

    tcx_sync u_flush_sync (
        .clk(rx_clk),
        .d  (flush_request),
        .q  (flush_seen)
    );

    tcx_sync u_enable_sync (
        .clk(rx_clk),
        .d  (capture_enable),
        .q  (enable_seen)
    );

    wire rx_hold = rx_reset | flush_seen;

    // input register at the pins
    reg [255:0] input_data;
    reg [15:0] input_flags;
    reg input_valid;

    always @(posedge rx_clk) begin
        input_data <= rx_data;
        input_flags <= rx_flags;
        input_valid <= rx_valid & ~rx_hold;
    end

    // write side
    reg [3:0] write_index;
    reg [2:0] write_address;
    reg [3:0] write_gray;
    reg lost_pending;
    reg stopped;

    wire [3:0] read_index_seen = index_of(read_gray_seen);
    wire [4:0] pointer_distance = {1'b0, write_index} - {1'b0, read_index_seen};
    wire full = (pointer_distance == DISTANCE_AHEAD) | (pointer_distance == DISTANCE_WRAPPED);
    wire write = input_valid & enable_seen & ~full;
    wire [3:0] write_index_next = index_after(write_index);

    tcx_sync #(
        .WIDTH(4)
    ) u_read_pointer_sync (
        .clk(rx_clk),
        .d  (read_gray),
        .q  (read_gray_seen)
    );

    // the pointer restarts only while the core side holds the buffer empty
    always @(posedge rx_clk) begin
        if (flush_seen) begin
            write_index <= FIRST_INDEX;
            write_address <= 3'd0;
            write_gray <= gray_of(FIRST_INDEX);
        end else if (write) begin
            write_index <= write_index_next;
            write_address <= address_of(write_index_next);
            write_gray <= gray_of(write_index_next);
        end
    end

    always @(posedge rx_clk) begin
        if (write) begin
            entry[write_address] <= {lost_pending, input_flags, input_data};
        end
    end

    // every stop marks the next beat written
    always @(posedge rx_clk) begin
        if (rx_hold)
            lost_pending <= 1'b1;
        else if (write)
            lost_pending <= 1'b0;
        else if (~enable_seen | input_valid)
            lost_pending <= 1'b1;
    end

    // stop acknowledgement, one cycle behind the last pointer change
    always @(posedge rx_clk) begin
        stopped <= rx_hold | ~enable_seen;
        stop_ack <= stopped;
    end

    // core side
    wire [3:0] write_gray_seen;

    tcx_sync #(
        .WIDTH(4)
    ) u_write_pointer_sync (
        .clk(core_clk),
        .d  (write_gray),
        .q  (write_gray_seen)
    );

    assign empty = read_gray == write_gray_seen;

    wire read = ~empty & ~flush;
    wire [3:0] read_index_next = index_after(read_index);
    wire [3:0] write_index_seen = index_of(write_gray_seen);

    // a flush drops everything written so far
    always @(posedge core_clk) begin
        if (flush) begin
            read_index <= write_index_seen;
            read_address <= address_of(write_index_seen);
            read_gray <= write_gray_seen;
        end else if (read) begin
            read_index <= read_index_next;
            read_address <= address_of(read_index_next);
            read_gray <= gray_of(read_index_next);
        end
    end

    always @(posedge core_clk) begin
        beat_valid <= read;
        if (read) begin
            {beat_mark, beat_flags, beat_data} <= entry[read_address];
        end
    end

endmodule
