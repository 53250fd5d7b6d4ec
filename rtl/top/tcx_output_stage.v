module tcx_output_stage (
    input  wire         clk,
    input  wire         reset,
    input  wire [511:0] word,
    input  wire         word_valid,
    input  wire         word_loading,
    output reg          arbiter_ready,
    output reg  [511:0] rec_data,
    output wire         rec_valid,
    input  wire         rec_ready
);

    // rec_valid drops as soon as the core reset synchronizer asserts, which is asynchronous. Its register
    // takes the synchronous reset only at an edge of the gated output clock, whose enable is registered,
    // so from a random start it could offer a record for two edges of the reset.
    reg          rec_valid_q;
    assign rec_valid = rec_valid_q & !reset;

    reg  [511:0] skid_entry0;
    reg  [511:0] skid_entry1;
    reg          skid_head;
    reg          skid_tail;
    reg  [1:0]   skid_count;

    // rec_ready from the pin drives only the load enable and the skid counters
    wire         skid_occupied = (skid_count != 2'd0);
    wire         load = !rec_valid_q | rec_ready;
    wire [511:0] skid_word = skid_head ? skid_entry1 : skid_entry0;
    wire [511:0] next_word = skid_occupied ? skid_word : word;
    wire         push = word_valid & (skid_occupied | !load);
    wire         pop = load & skid_occupied;
    wire         delivered = rec_valid_q & rec_ready;

    // output register
    always @(posedge clk) begin
        if (load) begin
            rec_data <= next_word;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            rec_valid_q <= 1'b0;
        end else if (load) begin
            rec_valid_q <= skid_occupied | word_valid;
        end
    end

    // skid buffer
    // every arriving word is written at the tail, which is always free, so the data enables never see rec_ready
    always @(posedge clk) begin
        if (word_valid & !skid_tail) begin
            skid_entry0 <= word;
        end
        if (word_valid & skid_tail) begin
            skid_entry1 <= word;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            skid_head <= 1'b0;
            skid_tail <= 1'b0;
            skid_count <= 2'd0;
        end else begin
            if (push) begin
                skid_tail <= !skid_tail;
            end
            if (pop) begin
                skid_head <= !skid_head;
            end
            if (push & !pop) begin
                skid_count <= skid_count + 2'd1;
            end else if (!push & pop) begin
                skid_count <= skid_count - 2'd1;
            end
        end
    end

    // registered ready to the arbiter
    // a word is loaded only when it will find room even if the controller stalls
    wire [2:0] held_next = {2'd0, rec_valid_q} + {1'd0, skid_count} + {2'd0, word_valid} - {2'd0, delivered};
    wire [2:0] committed_next = held_next + {2'd0, word_loading};

    always @(posedge clk) begin
        if (reset) begin
            arbiter_ready <= 1'b1;
        end else begin
            arbiter_ready <= (committed_next <= 3'd2);
        end
    end

endmodule
