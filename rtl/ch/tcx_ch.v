module tcx_ch (
    input  wire         rx_clk,
    input  wire         rx_rst_n,
    input  wire [255:0] rx_data,
    input  wire [15:0]  rx_flags,
    input  wire         rx_valid,

    input  wire         core_clk,
    input  wire         core_rst,
    output wire [255:0] out_data,
    output wire         out_valid,
    input  wire         resync,
    output wire         resync_ack,
    output wire         active,
    input  wire         cfg_enable,
    input  wire [2:0]   cfg_cut_len,
    input  wire [2:0]   cfg_age_limit,
    output wire         evt_beat,
    output wire [1:0]   evt_tlp,
    output wire [1:0]   evt_hit,
    output wire [1:0]   evt_repeat,
    output wire         evt_loss,
    output wire         evt_framing,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [11:0]  scan_in,
    output wire [11:0]  scan_out
);

endmodule
