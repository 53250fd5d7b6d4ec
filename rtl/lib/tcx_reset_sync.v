module tcx_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst
);

    reg sync_stage1;
    reg sync_stage2;

    // asynchronous assertion, release after two edges
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_stage1 <= 1'b1;
            sync_stage2 <= 1'b1;
        end else begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= sync_stage1;
        end
    end

    assign rst = sync_stage2;

endmodule
