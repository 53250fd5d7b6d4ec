module tcx_arbiter (
    input  wire          clk,
    input  wire          reset,
    input  wire          clock_on,
    input  wire          ready,
    input  wire [3:0]    request,
    input  wire [3:0]    head_valid,
    input  wire [1023:0] head_slots,
    input  wire [1023:0] write_slots,
    output wire [3:0]    taken,
    output wire          word_loading,
    output reg  [511:0]  word,
    output reg           word_valid
);

    reg [3:0] priority_onehot;

    // for each channel, whether no channel or exactly one channel ahead of it in round-robin order requests
    reg [3:0] none_ahead;
    reg [3:0] one_ahead;
    integer   channel;
    integer   start;
    integer   offset;
    integer   ahead_count;

    always @(*) begin
        for (channel = 0; channel < 4; channel = channel + 1) begin
            none_ahead[channel] = 1'b0;
            one_ahead[channel] = 1'b0;
            for (start = 0; start < 4; start = start + 1) begin
                ahead_count = 0;
                for (offset = 0; offset < ((channel - start + 4) % 4); offset = offset + 1) begin
                    ahead_count = ahead_count + request[(start + offset) % 4];
                end
                none_ahead[channel] = none_ahead[channel] | (priority_onehot[start] & (ahead_count == 0));
                one_ahead[channel] = one_ahead[channel] | (priority_onehot[start] & (ahead_count == 1));
            end
        end
    end

    // grants wait for the region's gate, so a late wake-up costs a cycle and never a slot
    wire       fire = clock_on & ready;
    wire [3:0] first_grant = request & none_ahead & {4{fire}};
    wire [3:0] second_grant = request & one_ahead & {4{fire}};

    assign taken = first_grant | second_grant;
    assign word_loading = |first_grant;

    // priority passes to the channel after the last one served
    wire [3:0] last_served = (|second_grant) ? second_grant : first_grant;

    always @(posedge clk) begin
        if (reset) begin
            priority_onehot <= 4'b0001;
        end else if (word_loading) begin
            priority_onehot <= {last_served[2:0], last_served[3]};
        end
    end

    // word assembly, first slot taken in the low half
    // a channel with no slot read from its staging passes the slot being written (staging bypass)
    wire [3:0] first_from_head = first_grant & head_valid;
    wire [3:0] first_from_write = first_grant & ~head_valid;
    wire [3:0] second_from_head = second_grant & head_valid;
    wire [3:0] second_from_write = second_grant & ~head_valid;

    reg [255:0] first_slot;
    reg [255:0] second_slot;
    integer     source;

    always @(*) begin
        first_slot = 256'd0;
        second_slot = 256'd0;
        for (source = 0; source < 4; source = source + 1) begin
            first_slot = first_slot | ({256{first_from_head[source]}} & head_slots[256*source +: 256]);
            first_slot = first_slot | ({256{first_from_write[source]}} & write_slots[256*source +: 256]);
            second_slot = second_slot | ({256{second_from_head[source]}} & head_slots[256*source +: 256]);
            second_slot = second_slot | ({256{second_from_write[source]}} & write_slots[256*source +: 256]);
        end
    end

    always @(posedge clk) begin
        word <= {second_slot, first_slot};
    end

    always @(posedge clk) begin
        if (reset) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= word_loading;
        end
    end

endmodule
