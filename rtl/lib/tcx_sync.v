module tcx_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] sync_stage1;
    reg [WIDTH-1:0] sync_stage2;

    always @(posedge clk) begin
        sync_stage1 <= d;
        sync_stage2 <= sync_stage1;
    end

    assign q = sync_stage2;

endmodule
