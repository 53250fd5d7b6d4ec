module tcx_channel_counters (
    input  wire         clk,
    input  wire         reset,
    input  wire         evt_beat,
    input  wire [1:0]   evt_tlp,
    input  wire [1:0]   evt_hit,
    input  wire [1:0]   evt_repeat,
    input  wire         evt_loss,
    input  wire         evt_framing,
    input  wire         slot_dropped,
    output wire [223:0] counts
);

    reg [31:0] beats;
    reg [31:0] tlps;
    reg [31:0] hits;
    reg [31:0] repeats;
    reg [31:0] losses;
    reg [31:0] lost_slots;
    reg [31:0] framing_errors;

    always @(posedge clk) begin
        if (reset) begin
            beats <= 32'd0;
            tlps <= 32'd0;
            hits <= 32'd0;
            repeats <= 32'd0;
            losses <= 32'd0;
            lost_slots <= 32'd0;
            framing_errors <= 32'd0;
        end else begin
            beats <= beats + {31'd0, evt_beat};
            tlps <= tlps + {30'd0, evt_tlp};
            hits <= hits + {30'd0, evt_hit};
            repeats <= repeats + {30'd0, evt_repeat};
            losses <= losses + {31'd0, evt_loss};
            lost_slots <= lost_slots + {31'd0, slot_dropped};
            framing_errors <= framing_errors + {31'd0, evt_framing};
        end
    end

    assign counts = {framing_errors, lost_slots, losses, repeats, hits, tlps, beats};

endmodule
