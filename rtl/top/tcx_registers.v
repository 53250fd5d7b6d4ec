module tcx_registers (
    input  wire         clk,
    input  wire         reset,

    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output reg  [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    output reg  [3:0]   channel_enable,
    output reg  [2:0]   age_limit,
    output reg  [11:0]  cut_lengths,
    input  wire [3:0]   channel_active,
    input  wire [895:0] counters
);

    localparam [31:0] BLOCK_ID = 32'h5443_5801;
    localparam [9:0]  WORD_ID = 10'h000;
    localparam [9:0]  WORD_CTRL = 10'h001;
    localparam [9:0]  WORD_STATUS = 10'h002;
    localparam [7:0]  WORDS_CUT = 8'h01;
    localparam [4:0]  WORDS_COUNTERS = 5'b00010;

    reg write_ready;
    reg read_ready;
    reg write_response;
    reg read_response;

    // the handshake outputs drop as soon as the reset synchronizer asserts, which is asynchronous, and not one
    // edge later when the synchronous reset reaches their registers: no transfer is accepted or offered at an
    // edge where the block is already in reset
    assign s_axi_awready = write_ready & !reset;
    assign s_axi_wready = write_ready & !reset;
    assign s_axi_arready = read_ready & !reset;
    assign s_axi_bvalid = write_response & !reset;
    assign s_axi_rvalid = read_response & !reset;
    assign s_axi_bresp = 2'b00;
    assign s_axi_rresp = 2'b00;

    // both write readies rise together once address and data are valid
    wire [9:0] write_word = s_axi_awaddr[11:2];
    wire [2:0] cut_written = (s_axi_wdata[2] & (s_axi_wdata[1] | s_axi_wdata[0])) ? 3'd4 : s_axi_wdata[2:0];
    integer    channel;

    always @(posedge clk) begin
        if (reset) begin
            write_ready <= 1'b0;
            write_response <= 1'b0;
        end else begin
            write_ready <= s_axi_awvalid & s_axi_wvalid & !write_ready & !write_response;
            if (write_ready) begin
                write_response <= 1'b1;
            end else if (s_axi_bready) begin
                write_response <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            channel_enable <= 4'd0;
            age_limit <= 3'd2;
            cut_lengths <= 12'd0;
        end else if (write_ready) begin
            if ((write_word == WORD_CTRL) & s_axi_wstrb[0]) begin
                channel_enable <= s_axi_wdata[3:0];
            end
            if ((write_word == WORD_CTRL) & s_axi_wstrb[1]) begin
                age_limit <= s_axi_wdata[10:8];
            end
            for (channel = 0; channel < 4; channel = channel + 1) begin
                if ((write_word[9:2] == WORDS_CUT) & (write_word[1:0] == channel[1:0]) & s_axi_wstrb[0]) begin
                    cut_lengths[3*channel +: 3] <= cut_written;
                end
            end
        end
    end

    // read data is taken at the accepting edge and misses a write at the same edge
    // the address is held from the edge that raises arready, because it must stay stable until the transfer
    wire       read_start = s_axi_arvalid & !read_ready & !read_response;
    reg  [9:0] read_word;
    wire [4:0] counter_index = {read_word[4:3], 3'd0} - {3'd0, read_word[4:3]} + {2'd0, read_word[2:0]};
    reg  [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (read_word == WORD_ID) begin
            read_value = BLOCK_ID;
        end
        if (read_word == WORD_CTRL) begin
            read_value = {21'd0, age_limit, 4'd0, channel_enable};
        end
        if (read_word == WORD_STATUS) begin
            read_value = {28'd0, channel_active};
        end
        if (read_word[9:2] == WORDS_CUT) begin
            read_value = {29'd0, cut_lengths[3*read_word[1:0] +: 3]};
        end
        if ((read_word[9:5] == WORDS_COUNTERS) & (read_word[2:0] != 3'd7)) begin
            read_value = counters[32*counter_index +: 32];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            read_ready <= 1'b0;
            read_response <= 1'b0;
        end else begin
            read_ready <= read_start;
            if (read_ready) begin
                read_response <= 1'b1;
            end else if (s_axi_rready) begin
                read_response <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (read_start) begin
            read_word <= s_axi_araddr[11:2];
        end
        if (read_ready) begin
            s_axi_rdata <= read_value;
        end
    end

endmodule
