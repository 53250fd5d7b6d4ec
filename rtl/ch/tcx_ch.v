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

    parameter DEPTH = 6;

    // ungated controls beside the clock gate
    wire gated_clk;
    wire rx_released;
    wire stop_ack;
    wire stop_seen;
    wire rx_reset_seen = ~rx_released;
    wire busy;
    reg gate_enable;
    reg flush_request;
    reg resync_ack_reg;

    tcx_sync u_rx_reset_seen (
        .clk(core_clk),
        .d  (rx_rst_n),
        .q  (rx_released)
    );

    tcx_sync u_stop_seen (
        .clk(core_clk),
        .d  (stop_ack),
        .q  (stop_seen)
    );

    reg capture_enable;

    always @(posedge core_clk) begin
        capture_enable <= cfg_enable;
        gate_enable <= cfg_enable | busy | core_rst | rx_reset_seen | resync | resync_ack_reg;
        flush_request <= core_rst | rx_reset_seen;
        resync_ack_reg <= resync & ~core_rst;
    end

    tcx_clock_gate u_clock_gate (
        .clk        (core_clk),
        .enable     (gate_enable),
        .test_enable(test_mode),
        .gated_clk  (gated_clk)
    );

    assign active = gate_enable;
    assign resync_ack = resync_ack_reg;

    // the clear follows the registered acknowledgement, which keeps the port off the packer's paths
    reg resync_taken;
    wire resync_apply = ~core_rst & resync_ack_reg & ~resync_taken;

    always @(posedge gated_clk) begin
        resync_taken <= resync_ack_reg & ~core_rst;
    end

    // E: elastic buffer
    wire flush = core_rst | rx_reset_seen;
    wire buffer_empty;
    wire [255:0] beat_data;
    wire [15:0] beat_flags;
    wire beat_mark;
    wire beat_valid;

    tcx_ch_elastic_buffer #(
        .DEPTH(DEPTH)
    ) u_elastic_buffer (
        .rx_clk        (rx_clk),
        .rx_rst_n      (rx_rst_n),
        .rx_data       (rx_data),
        .rx_flags      (rx_flags),
        .rx_valid      (rx_valid),
        .capture_enable(capture_enable),
        .flush_request (flush_request),
        .stop_ack      (stop_ack),
        .core_clk      (gated_clk),
        .flush         (flush),
        .empty         (buffer_empty),
        .beat_data     (beat_data),
        .beat_flags    (beat_flags),
        .beat_mark     (beat_mark),
        .beat_valid    (beat_valid)
    );

    // A1, A2: aligner
    wire drain = stop_seen & buffer_empty;
    wire aligner_busy;
    wire a_gap;
    wire a_first_valid;
    wire a_first_long;
    wire [2:0] a_first_count;
    wire [127:0] a_first_header;
    wire [127:0] a_first_cut;
    wire a_second_valid;
    wire a_second_long;
    wire [1:0] a_second_count;
    wire [127:0] a_second_header;
    wire [95:0] a_second_cut;

    tcx_ch_aligner u_aligner (
        .clk          (gated_clk),
        .reset        (core_rst),
        .beat_data    (beat_data),
        .beat_flags   (beat_flags),
        .beat_mark    (beat_mark),
        .beat_valid   (beat_valid),
        .drain        (drain),
        .cfg_cut_len  (cfg_cut_len),
        .gap          (a_gap),
        .first_valid  (a_first_valid),
        .first_long   (a_first_long),
        .first_count  (a_first_count),
        .first_header (a_first_header),
        .first_cut    (a_first_cut),
        .second_valid (a_second_valid),
        .second_long  (a_second_long),
        .second_count (a_second_count),
        .second_header(a_second_header),
        .second_cut   (a_second_cut),
        .evt_beat     (evt_beat),
        .evt_tlp      (evt_tlp),
        .evt_loss     (evt_loss),
        .evt_framing  (evt_framing),
        .busy         (aligner_busy)
    );

    // H1, H2: hasher
    wire hasher_busy;
    wire h_gap;
    wire h_first_valid;
    wire h_first_long;
    wire [2:0] h_first_count;
    wire [127:0] h_first_header;
    wire [127:0] h_first_cut;
    wire [31:0] h_first_hash;
    wire h_first_bank;
    wire [6:0] h_first_index;
    wire h_second_valid;
    wire h_second_lookup;
    wire h_second_long;
    wire [1:0] h_second_count;
    wire [127:0] h_second_header;
    wire [95:0] h_second_cut;
    wire [31:0] h_second_hash;
    wire h_second_bank;
    wire [6:0] h_second_index;
    wire [1:0] read_enable;
    wire [13:0] read_address;

    tcx_ch_hasher u_hasher (
        .clk             (gated_clk),
        .reset           (core_rst),
        .gap_in          (a_gap),
        .first_valid_in  (a_first_valid),
        .first_long_in   (a_first_long),
        .first_count_in  (a_first_count),
        .first_header_in (a_first_header),
        .first_cut_in    (a_first_cut),
        .second_valid_in (a_second_valid),
        .second_long_in  (a_second_long),
        .second_count_in (a_second_count),
        .second_header_in(a_second_header),
        .second_cut_in   (a_second_cut),
        .gap             (h_gap),
        .first_valid     (h_first_valid),
        .first_long      (h_first_long),
        .first_count     (h_first_count),
        .first_header    (h_first_header),
        .first_cut       (h_first_cut),
        .first_hash      (h_first_hash),
        .first_bank      (h_first_bank),
        .first_index     (h_first_index),
        .second_valid    (h_second_valid),
        .second_lookup   (h_second_lookup),
        .second_long     (h_second_long),
        .second_count    (h_second_count),
        .second_header   (h_second_header),
        .second_cut      (h_second_cut),
        .second_hash     (h_second_hash),
        .second_bank     (h_second_bank),
        .second_index    (h_second_index),
        .read_enable     (read_enable),
        .read_address    (read_address),
        .busy            (hasher_busy)
    );

    // D: dictionary, cleared by a resync or a packer overflow
    wire overflow_clear;
    wire dictionary_clear = resync_apply | overflow_clear;
    wire dictionary_busy;
    wire d_gap;
    wire d_first_valid;
    wire [5:0] d_first_mask;
    wire d_first_repeat;
    wire d_first_bank;
    wire [6:0] d_first_index;
    wire d_first_long;
    wire [2:0] d_first_count;
    wire [127:0] d_first_header;
    wire [127:0] d_first_cut;
    wire d_second_valid;
    wire d_second_lookup;
    wire [5:0] d_second_mask;
    wire d_second_repeat;
    wire d_second_bank;
    wire [6:0] d_second_index;
    wire d_second_long;
    wire [1:0] d_second_count;
    wire [127:0] d_second_header;
    wire [95:0] d_second_cut;

    tcx_ch_dictionary u_dictionary (
        .clk             (gated_clk),
        .reset           (core_rst),
        .clear           (dictionary_clear),
        .read_enable     (read_enable),
        .read_address    (read_address),
        .gap_in          (h_gap),
        .first_valid_in  (h_first_valid),
        .first_long_in   (h_first_long),
        .first_count_in  (h_first_count),
        .first_header_in (h_first_header),
        .first_cut_in    (h_first_cut),
        .first_hash_in   (h_first_hash),
        .first_bank_in   (h_first_bank),
        .first_index_in  (h_first_index),
        .second_valid_in (h_second_valid),
        .second_lookup_in(h_second_lookup),
        .second_long_in  (h_second_long),
        .second_count_in (h_second_count),
        .second_header_in(h_second_header),
        .second_cut_in   (h_second_cut),
        .second_hash_in  (h_second_hash),
        .second_bank_in  (h_second_bank),
        .second_index_in (h_second_index),
        .gap             (d_gap),
        .first_valid     (d_first_valid),
        .first_mask      (d_first_mask),
        .first_repeat    (d_first_repeat),
        .first_bank      (d_first_bank),
        .first_index     (d_first_index),
        .first_long      (d_first_long),
        .first_count     (d_first_count),
        .first_header    (d_first_header),
        .first_cut       (d_first_cut),
        .second_valid    (d_second_valid),
        .second_lookup   (d_second_lookup),
        .second_mask     (d_second_mask),
        .second_repeat   (d_second_repeat),
        .second_bank     (d_second_bank),
        .second_index    (d_second_index),
        .second_long     (d_second_long),
        .second_count    (d_second_count),
        .second_header   (d_second_header),
        .second_cut      (d_second_cut),
        .evt_hit         (evt_hit),
        .evt_repeat      (evt_repeat),
        .busy            (dictionary_busy)
    );

    // K: encoder
    wire encoder_busy;
    wire k_gap;
    wire [279:0] k_first_bytes;
    wire [5:0] k_first_length;
    wire [215:0] k_second_bytes;
    wire [4:0] k_second_length;

    tcx_ch_encoder u_encoder (
        .clk            (gated_clk),
        .reset          (core_rst),
        .clear          (dictionary_clear),
        .gap_in         (d_gap),
        .first_valid_in (d_first_valid),
        .first_mask     (d_first_mask),
        .first_repeat   (d_first_repeat),
        .first_bank     (d_first_bank),
        .first_index    (d_first_index),
        .first_long     (d_first_long),
        .first_count    (d_first_count),
        .first_header   (d_first_header),
        .first_cut      (d_first_cut),
        .second_valid_in(d_second_valid),
        .second_lookup  (d_second_lookup),
        .second_mask    (d_second_mask),
        .second_repeat  (d_second_repeat),
        .second_bank    (d_second_bank),
        .second_index   (d_second_index),
        .second_long    (d_second_long),
        .second_count   (d_second_count),
        .second_header  (d_second_header),
        .second_cut     (d_second_cut),
        .gap            (k_gap),
        .first_bytes    (k_first_bytes),
        .first_length   (k_first_length),
        .second_bytes   (k_second_bytes),
        .second_length  (k_second_length),
        .busy           (encoder_busy)
    );

    // P1, P2, O: packer and output register
    wire packer_busy;

    tcx_ch_packer u_packer (
        .clk           (gated_clk),
        .reset         (core_rst),
        .resync_apply  (resync_apply),
        .cfg_age_limit (cfg_age_limit),
        .gap_in        (k_gap),
        .first_bytes   (k_first_bytes),
        .first_length  (k_first_length),
        .second_bytes  (k_second_bytes),
        .second_length (k_second_length),
        .overflow_clear(overflow_clear),
        .out_data      (out_data),
        .out_valid     (out_valid),
        .busy          (packer_busy)
    );

    assign busy = ~stop_seen | ~buffer_empty | beat_valid | aligner_busy | hasher_busy
                | dictionary_busy | encoder_busy | packer_busy;

    // chains are stitched after placement
    assign scan_out = 12'd0;

endmodule
