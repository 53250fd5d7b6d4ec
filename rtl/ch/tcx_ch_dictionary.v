module tcx_ch_dictionary (
    input  wire         clk,
    input  wire         reset,
    input  wire         clear,

    input  wire [1:0]   read_enable,
    input  wire [13:0]  read_address,

    input  wire         gap_in,
    input  wire         first_valid_in,
    input  wire         first_long_in,
    input  wire [2:0]   first_count_in,
    input  wire [127:0] first_header_in,
    input  wire [127:0] first_cut_in,
    input  wire [31:0]  first_hash_in,
    input  wire         first_bank_in,
    input  wire [6:0]   first_index_in,
    input  wire         second_valid_in,
    input  wire         second_lookup_in,
    input  wire         second_long_in,
    input  wire [1:0]   second_count_in,
    input  wire [127:0] second_header_in,
    input  wire [95:0]  second_cut_in,
    input  wire [31:0]  second_hash_in,
    input  wire         second_bank_in,
    input  wire [6:0]   second_index_in,

    output reg          gap,
    output reg          first_valid,
    output reg  [5:0]   first_mask,
    output reg          first_repeat,
    output reg          first_bank,
    output reg  [6:0]   first_index,
    output reg          first_long,
    output reg  [2:0]   first_count,
    output reg  [127:0] first_header,
    output reg  [127:0] first_cut,
    output reg          second_valid,
    output reg          second_lookup,
    output reg  [5:0]   second_mask,
    output reg          second_repeat,
    output reg          second_bank,
    output reg  [6:0]   second_index,
    output reg          second_long,
    output reg  [1:0]   second_count,
    output reg  [127:0] second_header,
    output reg  [95:0]  second_cut,

    output reg  [1:0]   evt_hit,
    output reg  [1:0]   evt_repeat,
    output wire         busy
);

    integer field;

    // each bank: dwords 1:0 in the low macro, {hash, dword 2} in the high one
    reg [1:0] write_enable;
    reg [13:0] write_address;
    reg [255:0] write_data;
    wire [255:0] read_data;

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            tcx_ram_128x64 u_low (
                .clk          (clk),
                .write_enable (write_enable[bank]),
                .write_address(write_address[7*bank +: 7]),
                .write_data   (write_data[128*bank +: 64]),
                .read_enable  (read_enable[bank]),
                .read_address (read_address[7*bank +: 7]),
                .read_data    (read_data[128*bank +: 64])
            );

            tcx_ram_128x64 u_high (
                .clk          (clk),
                .write_enable (write_enable[bank]),
                .write_address(write_address[7*bank +: 7]),
                .write_data   (write_data[128*bank+64 +: 64]),
                .read_enable  (read_enable[bank]),
                .read_address (read_address[7*bank +: 7]),
                .read_data    (read_data[128*bank+64 +: 64])
            );
        end
    endgenerate

    // the lookup of each bank
    reg [255:0] valid_bits;
    reg [1:0] last_write_valid;
    reg [13:0] last_write_index;
    reg [255:0] last_write_data;

    reg [1:0] first_uses;
    reg [1:0] second_uses;
    reg [127:0] stored;
    reg [95:0] header;
    reg [6:0] index;
    reg entry_valid;
    reg [11:0] bank_mask;
    reg [1:0] bank_repeat;
    reg [1:0] bank_hit;

    integer lane;

    always @* begin
        for (lane = 0; lane < 2; lane = lane + 1) begin
            first_uses[lane] = first_valid_in & (first_bank_in == lane[0]);
            second_uses[lane] = second_lookup_in & (second_bank_in == lane[0]);
            index = first_uses[lane] ? first_index_in : second_index_in;
            header = first_uses[lane] ? first_header_in[95:0] : second_header_in[95:0];
            write_enable[lane] = (first_uses[lane] | second_uses[lane]) & ~clear;
            write_address[7*lane +: 7] = index;
            write_data[128*lane +: 128] = first_uses[lane] ? {first_hash_in, header} : {second_hash_in, header};

            // a read at the edge of a write to the same index returns the old word
            if (last_write_valid[lane] & (last_write_index[7*lane +: 7] == index))
                stored = last_write_data[128*lane +: 128];
            else
                stored = read_data[128*lane +: 128];
            entry_valid = valid_bits[{lane[0], index}];

            for (field = 0; field < 6; field = field + 1) begin
                bank_mask[6*lane + field] = ~entry_valid | (stored[16*field +: 16] != header[16*field +: 16]);
            end
            if (first_uses[lane])
                bank_repeat[lane] = entry_valid & (first_count_in != 3'd0) & (stored[127:96] == first_hash_in);
            else
                bank_repeat[lane] = entry_valid & (second_count_in != 2'd0) & (stored[127:96] == second_hash_in);
            bank_hit[lane] = entry_valid;
        end
    end

    always @(posedge clk) begin
        if (reset | clear) begin
            valid_bits <= 256'd0;
            last_write_valid <= 2'b00;
        end else begin
            if (write_enable[0])
                valid_bits[{1'b0, write_address[6:0]}] <= 1'b1;
            if (write_enable[1])
                valid_bits[{1'b1, write_address[13:7]}] <= 1'b1;
            last_write_valid <= write_enable;
        end
    end

    always @(posedge clk) begin
        last_write_index <= write_address;
        last_write_data <= write_data;
    end

    // results back to the records
    wire first_hit = bank_hit[first_bank_in];
    wire second_hit = bank_hit[second_bank_in];
    wire first_repeat_next = bank_repeat[first_bank_in];
    wire second_repeat_next = bank_repeat[second_bank_in] & second_lookup_in;

    always @(posedge clk) begin
        first_mask <= bank_mask[6*first_bank_in +: 6];
        first_repeat <= first_repeat_next;
        first_bank <= first_bank_in;
        first_index <= first_index_in;
        first_long <= first_long_in;
        first_count <= first_count_in;
        first_header <= first_header_in;
        first_cut <= first_cut_in;
        second_mask <= second_lookup_in ? bank_mask[6*second_bank_in +: 6] : 6'h3F;
        second_repeat <= second_repeat_next;
        second_bank <= second_bank_in & second_lookup_in;
        second_index <= second_lookup_in ? second_index_in : 7'd0;
        second_long <= second_long_in;
        second_count <= second_count_in;
        second_header <= second_header_in;
        second_cut <= second_cut_in;
    end

    // records that leave at a clear are discarded
    always @(posedge clk) begin
        if (reset | clear) begin
            gap <= 1'b0;
            first_valid <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            gap <= gap_in;
            first_valid <= first_valid_in;
            second_valid <= second_valid_in;
        end
    end

    // events of discarded records still count
    always @(posedge clk) begin
        if (reset) begin
            evt_hit <= 2'd0;
            evt_repeat <= 2'd0;
            second_lookup <= 1'b0;
        end else begin
            evt_hit <= {1'b0, first_valid_in & first_hit} + {1'b0, second_lookup_in & second_hit};
            evt_repeat <= {1'b0, first_valid_in & first_repeat_next} + {1'b0, second_repeat_next};
            second_lookup <= second_lookup_in;
        end
    end

    assign busy = gap | first_valid;

endmodule
