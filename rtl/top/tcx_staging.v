module tcx_staging #(
    parameter [1:0] CHANNEL = 2'd0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         clock_on,
    input  wire         cfg_enable,
    input  wire [63:0]  time_value,

    input  wire [255:0] slot_data,
    input  wire         slot_valid,
    input  wire         partition_active,
    output reg          resync,
    input  wire         resync_ack,

    output wire         request,
    output reg          head_valid,
    output wire [255:0] head_slot,
    output wire [255:0] write_slot,
    input  wire         taken,

    output reg          slot_dropped,
    output wire         clock_wanted,
    output wire         arbiter_wake
);

    localparam [2:0]  KIND_GAP = 3'd2;
    localparam [2:0]  KIND_TIME = 3'd3;
    localparam [4:0]  NO_RECORD = 5'd31;
    localparam [15:0] ELAPSED_LIMIT = 16'hF000;

    // staging register
    reg [255:0] staged_data;
    reg         staged_valid;

    always @(posedge clk) begin
        staged_data <= slot_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            staged_valid <= 1'b0;
        end else begin
            staged_valid <= slot_valid;
        end
    end

    // queue state
    reg  [6:0]   write_pointer;
    reg  [6:0]   read_pointer;
    reg  [6:0]   unread_count;
    reg          queue_idle;

    // overflow and time state
    reg          dropping;
    reg          gap_pending;
    reg  [31:0]  dropped_count;
    reg          time_pending;
    reg  [15:0]  time_elapsed;
    reg          enable_seen;

    // write decision
    wire full = (unread_count == 7'd127) | ((unread_count == 7'd126) & head_valid);
    wire time_expired = (time_elapsed[15:12] == 4'hF);
    wire clear_open = resync | resync_ack;
    wire resync_slot = staged_data[21];
    wire enable_rise = cfg_enable & !enable_seen;

    wire data_allowed = !time_expired & (!dropping | (resync_slot & !clear_open & !gap_pending));
    wire data_write = staged_valid & !full & data_allowed;
    wire drop = staged_valid & (full | !data_allowed);
    wire gap_write = gap_pending & !full;
    wire time_wanted = time_pending | (time_elapsed[15] & cfg_enable);
    wire time_write = time_wanted & !gap_pending & !full & !data_write;
    wire slot_write = data_write | gap_write | time_write;

    // slot assembly
    // kind and the top bits are built here, because the partition drives them as constants
    wire [31:0]  data_header = {5'd0, 3'd1, CHANNEL, staged_data[21:16], time_value[15:0]};
    wire [2:0]   marker_kind = gap_pending ? KIND_GAP : KIND_TIME;
    wire [31:0]  marker_header = {5'd0, marker_kind, CHANNEL, 1'b0, NO_RECORD, time_value[15:0]};
    wire [31:0]  marker_count = gap_pending ? dropped_count : 32'd0;
    wire [255:0] data_slot = {staged_data[255:32], data_header};
    wire [255:0] marker_slot = {128'd0, marker_count, time_value, marker_header};
    assign write_slot = data_write ? data_slot : marker_slot;

    // bypass and queue control
    wire bypass = taken & !head_valid;
    wire store = slot_write & !bypass;
    wire read_issue = !queue_idle & (!head_valid | taken);

    // a slot is offered only while the gate is open for the next edge
    // the offer leaves out full, which never holds while the queue is idle
    wire bypass_offer = gap_pending | time_wanted | (staged_valid & data_allowed);

    assign request = clock_on & (head_valid | (queue_idle & bypass_offer));

    tcx_ram_128x64 u_ram0 (
        .clk          (clk),
        .write_enable (store),
        .write_address(write_pointer),
        .write_data   (write_slot[63:0]),
        .read_enable  (read_issue),
        .read_address (read_pointer),
        .read_data    (head_slot[63:0])
    );

    tcx_ram_128x64 u_ram1 (
        .clk          (clk),
        .write_enable (store),
        .write_address(write_pointer),
        .write_data   (write_slot[127:64]),
        .read_enable  (read_issue),
        .read_address (read_pointer),
        .read_data    (head_slot[127:64])
    );

    tcx_ram_128x64 u_ram2 (
        .clk          (clk),
        .write_enable (store),
        .write_address(write_pointer),
        .write_data   (write_slot[191:128]),
        .read_enable  (read_issue),
        .read_address (read_pointer),
        .read_data    (head_slot[191:128])
    );

    tcx_ram_128x64 u_ram3 (
        .clk          (clk),
        .write_enable (store),
        .write_address(write_pointer),
        .write_data   (write_slot[255:192]),
        .read_enable  (read_issue),
        .read_address (read_pointer),
        .read_data    (head_slot[255:192])
    );

    // queue pointers
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 7'd0;
            read_pointer <= 7'd0;
            unread_count <= 7'd0;
            queue_idle <= 1'b1;
            head_valid <= 1'b0;
        end else begin
            if (store) begin
                write_pointer <= write_pointer + 7'd1;
            end
            if (read_issue) begin
                read_pointer <= read_pointer + 7'd1;
            end
            if (store & !read_issue) begin
                unread_count <= unread_count + 7'd1;
                queue_idle <= 1'b0;
            end else if (!store & read_issue) begin
                unread_count <= unread_count - 7'd1;
                queue_idle <= (unread_count == 7'd1);
            end
            head_valid <= read_issue | (head_valid & !taken);
        end
    end

    // drops, gap slots and the resync handshake
    always @(posedge clk) begin
        if (reset) begin
            dropping <= 1'b0;
            slot_dropped <= 1'b0;
            gap_pending <= 1'b0;
            dropped_count <= 32'd0;
            resync <= 1'b0;
        end else begin
            dropping <= drop | (dropping & !data_write);
            slot_dropped <= drop;
            gap_pending <= drop | (gap_pending & !gap_write);
            if (gap_write) begin
                dropped_count <= {31'd0, drop};
            end else if (drop & (dropped_count != 32'hFFFF_FFFF)) begin
                dropped_count <= dropped_count + 32'd1;
            end
            if (resync) begin
                resync <= !resync_ack;
            end else begin
                resync <= drop & !resync_ack;
            end
        end
    end

    // time reference
    always @(posedge clk) begin
        enable_seen <= cfg_enable;
    end

    // no reference exists after reset, so the elapsed count starts saturated
    always @(posedge clk) begin
        if (reset) begin
            time_pending <= 1'b1;
            time_elapsed <= ELAPSED_LIMIT;
        end else begin
            time_pending <= (enable_rise | time_pending) & !time_write;
            if (gap_write | time_write) begin
                time_elapsed <= 16'd1;
            end else if (!time_expired) begin
                time_elapsed <= time_elapsed + 16'd1;
            end
        end
    end

    // region clock requests
    // the gate stays open until the elapsed count saturates, so a slot never meets a stale count
    wire queue_busy = head_valid | !queue_idle;

    assign clock_wanted = partition_active | slot_valid | staged_valid | slot_dropped | queue_busy | gap_pending | time_pending | !time_expired | cfg_enable | enable_seen | resync | resync_ack;
    assign arbiter_wake = slot_valid | staged_valid | slot_dropped | queue_busy | gap_pending | time_wanted | enable_rise;

endmodule
