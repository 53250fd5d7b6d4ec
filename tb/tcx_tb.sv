module tcx_tb;

  import tcx_model_pkg::*;
  import tcx_decoder_pkg::*;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;

  localparam int COUNT_BEATS = 0;
  localparam int COUNT_TLPS = 1;
  localparam int COUNT_HITS = 2;
  localparam int COUNT_REPEATS = 3;
  localparam int COUNT_LOSSES = 4;
  localparam int COUNT_LOST_SLOTS = 5;
  localparam int COUNT_FRAMING = 6;

  // Latency is bounded from the elastic buffer read, which the bench cannot see. From the rx pin to that read
  // 6 core cycles are allowed: input register 1, entry write 1, write pointer through the two-flop
  // synchronizer 2, up to 1 for the rx to core phase, read register 1.
  localparam int PIN_TO_READ_CYCLES = 6;
  localparam int LATENCY_LIMIT_CYCLES = 18 + PIN_TO_READ_CYCLES;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_PULSES = 3;

  localparam int PATTERN_SUSTAINED = 0;
  localparam int PATTERN_RANDOM = 1;
  localparam int PATTERN_FRAMING = 2;
  localparam int PATTERN_UNCOMPRESSIBLE = 3;
  localparam int PATTERN_LONG = 4;
  localparam int PATTERN_STEADY = 5;

  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class dword_stream;
    bit [33:0] items[$];

    function void push(bit [31:0] data, bit start, bit stop);
      items.push_back({stop, start, data});
    endfunction
  endclass

  // ports
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic rx_clk[4];
  logic rx_rst_n[4];
  logic [255:0] rx_data[4];
  logic [15:0] rx_flags[4];
  logic rx_valid[4];
  wire [511:0] rec_data;
  wire rec_valid;
  logic rec_ready;
  logic [63:0] ts_value;

  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;

  logic test_mode;
  logic scan_en;
  logic [55:0] scan_in;
  wire [55:0] scan_out;

  tcx dut (
    .rx_clk0(rx_clk[0]),
    .rx0_rst_n(rx_rst_n[0]),
    .rx0_data(rx_data[0]),
    .rx0_flags(rx_flags[0]),
    .rx0_valid(rx_valid[0]),
    .rx_clk1(rx_clk[1]),
    .rx1_rst_n(rx_rst_n[1]),
    .rx1_data(rx_data[1]),
    .rx1_flags(rx_flags[1]),
    .rx1_valid(rx_valid[1]),
    .rx_clk2(rx_clk[2]),
    .rx2_rst_n(rx_rst_n[2]),
    .rx2_data(rx_data[2]),
    .rx2_flags(rx_flags[2]),
    .rx2_valid(rx_valid[2]),
    .rx_clk3(rx_clk[3]),
    .rx3_rst_n(rx_rst_n[3]),
    .rx3_data(rx_data[3]),
    .rx3_flags(rx_flags[3]),
    .rx3_valid(rx_valid[3]),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .ts_value(ts_value),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  tcx_model model;
  tcx_decoder decoders[4];
  dword_stream streams[4];
  prng test_random;
  prng ready_random;
  prng lane_random[4];
  string test_name;
  int seed;
  real period_ns;
  bit period_known = 0;
  bit bench_ready = 0;
  longint core_cycle;
  int unsigned token_count;
  int unsigned serial[4];

  // stimulus controls
  bit traffic_on[4];
  int valid_percent[4];
  int idle_period[4];
  int pattern[4];
  bit feed_on[4];
  bit [31:0] ctrl_value;
  int enable_rises[4];
  longint incomplete_stops[4];

  // observations
  longint beats_presented[4];
  longint rx_cycle[4];
  bit window_on;
  longint window_beats[4];
  real window_first[4];
  real window_last[4];
  longint words_taken;
  longint hold_cycles;
  longint ready_low_pulses;
  bit ready_history[2];
  int last_slot_kind[4];
  longint registers_checked;

  // backpressure
  int ready_mode;
  int ready_percent;
  int ready_pulse_period;
  bit ready_midcycle;
  int ready_segment_left;
  int ready_segment_kind;

  // output monitor state
  bit previous_offer;
  bit previous_ready;
  bit [511:0] previous_data;
  int reset_edges;
  bit midcycle_valid;
  bit [511:0] midcycle_data;
  bit midcycle_sampled;

  bit [31:0] counter_values[7];

  // failure reporting
  bit failed = 0;

  // $finish lets the calling process run on to its next wait, so later reports are suppressed
  function automatic void fail(string message);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL %s", message);
    $finish;
  endfunction

  function automatic void require(bit condition, string message);
    if (!condition) fail($sformatf("%s: run did not exercise %s", test_name, message));
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // clocks and time base
  initial begin
    real half_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    period_known = 1;
    half_ps = period_ns * 500.0;
    core_clk = 0;
    axi_clk = 0;
    forever begin
      #(half_ps * 1ps);
      core_clk = 1;
      axi_clk = ~axi_clk;
      #(half_ps * 1ps);
      core_clk = 0;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : rx_clock
    initial begin
      real half_ps;
      real edge_ps;
      longint now_ps;
      longint target_ps;
      rx_clk[g] = 0;
      wait (period_known && bench_ready);
      half_ps = period_ns * 1000.0 * 0.9997 / 2.0;
      edge_ps = 137.0 + 211.0 * g + 53.0 * (seed % 7);
      forever begin
        edge_ps = edge_ps + half_ps;
        now_ps = longint'($realtime / 1ps);
        target_ps = longint'(edge_ps);
        if (target_ps <= now_ps) target_ps = now_ps + 1;
        #((target_ps - now_ps) * 1ps);
        rx_clk[g] = ~rx_clk[g];
      end
    end
  end

  // capture stream drivers
  for (genvar g = 0; g < 4; g++) begin : lane
    bit reset_seen = 0;
    bit force_beat = 0;
    always @(posedge rx_clk[g]) begin
      bit [255:0] data;
      bit [15:0] flags;
      bit [33:0] item;
      bit present;
      if (rx_valid[g] === 1) begin
        model.channels[g].push_beat(rx_data[g], rx_flags[g], longint'(ts_value), $realtime / 1ns);
        beats_presented[g]++;
        if (window_on) begin
          if (window_beats[g] == 0) window_first[g] = $realtime / 1ns;
          window_last[g] = $realtime / 1ns;
          window_beats[g]++;
        end
      end
      rx_cycle[g]++;

      // a beat in the first cycle after any reset ends
      if (!(rx_rst_n[g] && core_rst_n)) reset_seen = 1;
      else if (reset_seen) begin
        reset_seen = 0;
        force_beat = 1;
      end

      present = traffic_on[g] && streams[g].items.size() != 0;
      if (present && !force_beat) begin
        if (idle_period[g] != 0 && rx_cycle[g] % idle_period[g] == 0) present = 0;
        if (!lane_random[g].chance(valid_percent[g])) present = 0;
      end
      if (present) force_beat = 0;

      if (present) begin
        for (int i = 0; i < 8; i++) begin
          if (streams[g].items.size() != 0) item = streams[g].items.pop_front();
          else item = {2'b00, lane_random[g].next()};
          data[32*i +: 32] = item[31:0];
          flags[i] = item[32];
          flags[8 + i] = item[33];
        end
        rx_valid[g] <= 1;
        rx_data[g] <= data;
        rx_flags[g] <= flags;
      end else begin
        for (int i = 0; i < 8; i++) data[32*i +: 32] = lane_random[g].next();
        rx_valid[g] <= 0;
        rx_data[g] <= data;
        rx_flags[g] <= 16'(lane_random[g].next());
      end
    end
  end

  // backpressure
  function automatic bit next_ready();
    case (ready_mode)
      READY_HIGH: return 1;
      READY_LOW: return 0;
      READY_PULSES: return core_cycle % ready_pulse_period == 0;
      default: begin
        if (ready_segment_left == 0) begin
          ready_segment_kind = ready_random.below(5);
          ready_segment_left = 16 + ready_random.below(64);
        end
        ready_segment_left--;
        case (ready_segment_kind)
          0: return ready_random.chance(ready_percent);
          1: return core_cycle % 4 != 0;
          2: return core_cycle[0];
          3: return ready_random.chance(90);
          default: return core_cycle % 3 == 0;
        endcase
      end
    endcase
  endfunction

  // Drive ready at the falling edge in some phases, so that a rec_valid or rec_data that follows
  // rec_ready within the cycle is seen.
  always @(negedge core_clk) begin
    if (ready_midcycle) begin
      midcycle_valid = rec_valid;
      midcycle_data = rec_data;
      midcycle_sampled = 1;
      rec_ready = next_ready();
    end else begin
      midcycle_sampled = 0;
    end
  end

  // output monitor
  always @(posedge core_clk) begin
    bit [255:0] slot[2];
    int kind[2];
    int channel[2];
    core_cycle++;
    if (bench_errors.size() != 0) fail(bench_errors[0]);

    if (core_rst_n !== 1) begin
      reset_edges++;
      if (reset_edges >= 2 && rec_valid !== 0) fail("rec_valid is not low during the core reset");
      previous_offer = 0;
    end else begin
      reset_edges = 0;
      if (midcycle_sampled && rec_valid === 1 && (midcycle_valid !== rec_valid || midcycle_data !== rec_data))
        fail("rec_valid or rec_data changed with rec_ready inside a cycle");
      if (previous_offer && !previous_ready) begin
        if (rec_valid !== 1 || rec_data !== previous_data)
          fail($sformatf("word offered at cycle %0d was withdrawn or changed before it was taken", core_cycle - 1));
      end
      if (rec_valid === 1 && !rec_ready) hold_cycles++;
      if (rec_valid === 1 && rec_ready) begin
        words_taken++;
        slot[0] = rec_data[255:0];
        slot[1] = rec_data[511:256];
        for (int s = 0; s < 2; s++) begin
          kind[s] = slot[s][26:24];
          channel[s] = slot[s][23:22];
          if (kind[s] == 0 && slot[s] != 0) fail($sformatf("idle slot %0d is not all zero: %064h", s, slot[s]));
        end
        if (kind[0] == 0) fail($sformatf("word with an idle first slot: %0128h", rec_data));
        if (kind[1] != 0 && channel[0] == channel[1]) fail("word carries two slots of one channel");
        for (int s = 0; s < 2; s++) begin
          if (kind[s] != 0) begin
            last_slot_kind[channel[s]] = kind[s];
            decoders[channel[s]].process_slot(slot[s], longint'(ts_value), $realtime / 1ns);
          end
        end
        if (bench_errors.size() != 0) fail(bench_errors[0]);
      end
      if (ready_history[1] && !ready_history[0] && rec_ready && rec_valid === 1) ready_low_pulses++;
      ready_history[1] = ready_history[0];
      ready_history[0] = rec_ready;
      previous_offer = rec_valid === 1;
      previous_ready = rec_ready;
      previous_data = rec_data;
    end

    if (!ready_midcycle) rec_ready <= next_ready();
    ts_value <= ts_value + 1;
  end

  // The decoders and the model lose their state with the core reset, because slots in flight are dropped.
  always @(negedge core_rst_n) begin
    if (model != null) begin
      for (int c = 0; c < 4; c++) begin
        decoders[c].reset();
        model.channels[c].on_core_reset();
        model.channels[c].clear_counts();
        model.channels[c].mark_next = 1;
      end
    end
  end

  // register block checks during its reset
  // A reset that falls between edges puts the block in reset at once, so the next edge is checked too. A
  // reset that is low from the start, with no falling edge, takes one edge to reach the synchronizer.
  int axi_reset_edges = 0;
  bit axi_reset_fell = 0;

  always @(negedge axi_rst_n) axi_reset_fell = 1;

  always @(posedge axi_clk) begin
    if (axi_rst_n === 0 && (axi_reset_edges >= 1 || axi_reset_fell)) begin
      if (s_axi_awready !== 0 || s_axi_wready !== 0 || s_axi_arready !== 0 || s_axi_bvalid !== 0 ||
          s_axi_rvalid !== 0)
        fail("an AXI ready or valid output is high during the register reset");
    end
    if (axi_rst_n === 0) axi_reset_edges++;
    else axi_reset_edges = 0;
    axi_reset_fell = 0;
  end

  // waits and addresses
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_axi(int cycles);
    repeat (cycles) @(posedge axi_clk);
  endtask

  task automatic wait_ns(real value);
    #(value * 1ns);
  endtask

  function automatic bit [11:0] reg_cut(int channel);
    return 12'(12'h010 + 4 * channel);
  endfunction

  function automatic bit [11:0] reg_counter(int channel, int index);
    return 12'(12'h100 + 12'h20 * channel + 4 * index);
  endfunction

  // AXI4-Lite master
  // Tasks called from an initial block cannot use nonblocking assignments (Verilator makes them blocking),
  // so the master drives at the falling edge of axi_clk and samples the slave at the rising edge.
  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, bit abortable = 0);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int waited;
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (abortable && axi_rst_n !== 1) begin
        abort_axi();
        return;
      end
      if (s_axi_bvalid === 1 && address_done && data_done) break;
      address_taken = s_axi_awvalid && s_axi_awready === 1;
      data_taken = s_axi_wvalid && s_axi_wready === 1;
      if (++waited > 200) fail($sformatf("AXI write to %03h was not completed", address));
      if (address_taken || data_taken) begin
        @(negedge axi_clk);
        if (address_taken) begin
          address_done = 1;
          s_axi_awvalid = 0;
        end
        if (data_taken) begin
          data_done = 1;
          s_axi_wvalid = 0;
        end
      end
    end
    if (s_axi_bresp !== 2'b00) fail($sformatf("AXI write to %03h responded %0d", address, s_axi_bresp));
  endtask

  task automatic abort_axi();
    @(negedge axi_clk);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data, input bit abortable = 0);
    bit address_done;
    int waited;
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    address_done = 0;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (abortable && axi_rst_n !== 1) begin
        abort_axi();
        return;
      end
      if (s_axi_rvalid === 1 && address_done) break;
      if (++waited > 200) fail($sformatf("AXI read of %03h was not completed", address));
      if (s_axi_arvalid && s_axi_arready === 1) begin
        address_done = 1;
        @(negedge axi_clk);
        s_axi_arvalid = 0;
      end
    end
    if (s_axi_rresp !== 2'b00) fail($sformatf("AXI read of %03h responded %0d", address, s_axi_rresp));
    if ($isunknown(s_axi_rdata)) fail($sformatf("AXI read of %03h returned unknown bits", address));
    data = s_axi_rdata;
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    axi_read(address, value);
    registers_checked++;
    if (value !== expected) fail($sformatf("%s at %03h reads %08h, expected %08h", name, address, value, expected));
  endtask

  task automatic set_ctrl(bit [31:0] value);
    // The model marks the next beat only for an enable on a quiet channel, where that beat is surely the
    // first one written; under traffic the gap record that follows covers whatever differs.
    for (int c = 0; c < 4; c++) begin
      if (value[c] && !ctrl_value[c]) begin
        enable_rises[c]++;
        if (!(traffic_on[c] && streams[c].items.size() != 0) && rx_valid[c] !== 1) model.channels[c].mark_next = 1;
      end
    end
    ctrl_value = value;
    axi_write(REG_CTRL, value);
  endtask

  task automatic set_enables(bit [3:0] enables);
    set_ctrl({ctrl_value[31:4], enables});
  endtask

  // A cut length is changed only while its channel has nothing in flight, so every TLP has one cut.
  task automatic set_cut(int channel, int value);
    axi_write(reg_cut(channel), 32'(value));
    model.set_cut(channel, value, 0);
  endtask

  // A change under traffic leaves the TLPs around the write with either length.
  task automatic set_cut_live(int channel, int value);
    model.set_cut(channel, value, 1, $realtime / 1ns);
    axi_write(reg_cut(channel), 32'(value));
    wait_core(100);
    model.set_cut(channel, value, 0);
  endtask

  task automatic read_counters(int channel);
    for (int k = 0; k < 7; k++) axi_read(reg_counter(channel, k), counter_values[k]);
  endtask

  // Exact flow means that every beat presented was taken and every TLP formed was decoded.
  task automatic check_counters(int channel, bit exact_flow, longint losses);
    channel_model state;
    state = model.channels[channel];
    read_counters(channel);
    registers_checked += 7;
    check(counter_values[COUNT_LOST_SLOTS] == 32'(state.lost_reported),
          $sformatf("channel %0d LOST_SLOTS %0d, gap slots report %0d", channel, counter_values[COUNT_LOST_SLOTS],
                    state.lost_reported));
    if (losses >= 0)
      check(counter_values[COUNT_LOSSES] == 32'(losses),
            $sformatf("channel %0d LOSSES %0d, expected %0d", channel, counter_values[COUNT_LOSSES], losses));
    if (exact_flow) begin
      check(counter_values[COUNT_BEATS] == 32'(state.beats),
            $sformatf("channel %0d BEATS %0d, model %0d", channel, counter_values[COUNT_BEATS], state.beats));
      check(counter_values[COUNT_TLPS] == 32'(state.records),
            $sformatf("channel %0d TLPS %0d, model %0d", channel, counter_values[COUNT_TLPS], state.records));
      check(counter_values[COUNT_FRAMING] == 32'(state.framing_beats),
            $sformatf("channel %0d FRAMING %0d, model %0d", channel, counter_values[COUNT_FRAMING],
                      state.framing_beats));
      check(counter_values[COUNT_HITS] == 32'(state.hits),
            $sformatf("channel %0d HITS %0d, model %0d", channel, counter_values[COUNT_HITS], state.hits));
      check(counter_values[COUNT_REPEATS] == 32'(state.repeats),
            $sformatf("channel %0d REPEATS %0d, model %0d", channel, counter_values[COUNT_REPEATS], state.repeats));
    end else begin
      check(counter_values[COUNT_BEATS] <= 32'(state.beats),
            $sformatf("channel %0d BEATS %0d above the %0d presented", channel, counter_values[COUNT_BEATS],
                      state.beats));
      check(counter_values[COUNT_TLPS] >= 32'(state.matched),
            $sformatf("channel %0d TLPS %0d below the %0d decoded", channel, counter_values[COUNT_TLPS],
                      state.matched));
      check(counter_values[COUNT_HITS] >= 32'(state.hits),
            $sformatf("channel %0d HITS %0d below the %0d decoded", channel, counter_values[COUNT_HITS], state.hits));
      check(counter_values[COUNT_REPEATS] >= 32'(state.repeats),
            $sformatf("channel %0d REPEATS %0d below the %0d decoded", channel, counter_values[COUNT_REPEATS],
                      state.repeats));
    end
  endtask

  task automatic wait_status(int channel, bit running, int limit_cycles);
    bit [31:0] value;
    int waited;
    waited = 0;
    forever begin
      axi_read(REG_STATUS, value);
      registers_checked++;
      if (value[channel] == running) begin
        if (!running) model.channels[channel].on_stopped(longint'(ts_value));
        break;
      end
      wait_core(8);
      waited += 12;
      if (waited > limit_cycles)
        fail($sformatf("STATUS bit %0d stayed %0d for %0d cycles", channel, !running, limit_cycles));
    end
  endtask

  // traffic
  function automatic bit [31:0] payload_word(bit [31:0] base, int index);
    return base + 32'(index) * 32'h9E37_79B9;
  endfunction

  function automatic void push_idle(int channel, int count);
    for (int i = 0; i < count; i++) streams[channel].push(test_random.next(), 0, 0);
  endfunction

  function automatic void push_tlp(int channel, bit [31:0] dw0, bit [31:0] dw1, bit [31:0] dw2, bit [31:0] dw3,
                                   int payload_length, bit [31:0] payload_base);
    streams[channel].push({8'hFB, 24'(token_count++)}, 1, 0);
    streams[channel].push(dw0, 0, 0);
    streams[channel].push(dw1, 0, 0);
    streams[channel].push(dw2, 0, 0);
    if (dw0[29]) streams[channel].push(dw3, 0, 0);
    for (int i = 0; i < payload_length; i++) streams[channel].push(payload_word(payload_base, i), 0, 0);
    streams[channel].push(test_random.next(), 0, 1);
  endfunction

  // two requesters of one channel in opposite banks
  function automatic bit [15:0] requester(int channel, int bank);
    return {bank ? 8'h81 : 8'h01, 8'(8'h02 + channel)};
  endfunction

  function automatic void push_sustained(int channel);
    int unsigned k;
    k = serial[channel]++;
    push_tlp(channel, 32'h0000_0001, {requester(channel, k[0]), 16'(k)},
             32'hA000_0000 | (32'(channel) << 24) | ((k >> 3) << 2), 0, 0, 0);
  endfunction

  // Every field differs from the entry that the header meets, so each record carries all six fields,
  // header dword 3 and a 4-dword cut (35 bytes for a 40-byte TLP).
  function automatic void push_uncompressible(int channel);
    bit [15:0] k;
    k = 16'(serial[channel]++);
    push_tlp(channel, {8'h60, k[15:8], k ^ 16'h5A5A}, {k[7:0] ^ k[15:8], k[15:8], ~k},
             {k * 16'd3, k * 16'd5 + 16'd1}, test_random.next(), 4, test_random.next());
  endfunction

  // A quarter of the TLPs repeat the previous one with a new tag, for hits and repeats.
  bit [31:0] last_random[4][4];
  int last_random_length[4];

  function automatic void push_random(int channel, int max_payload);
    bit [15:0] k;
    bit [7:0] type_byte;
    bit [15:0] source;
    bit [31:0] address;
    bit [31:0] payload_base;
    bit [31:0] dw3;
    int payload_length;
    k = 16'(serial[channel]++);
    if (test_random.chance(25) && last_random[channel][0] != 0) begin
      push_tlp(channel, last_random[channel][0], {last_random[channel][1][31:16], k}, last_random[channel][2],
               last_random[channel][3], last_random_length[channel], last_random[channel][0] ^ last_random[channel][1]);
      return;
    end
    case (test_random.below(5))
      0: type_byte = 8'h00;
      1: type_byte = 8'h20;
      2: type_byte = 8'h40;
      3: type_byte = 8'h60;
      default: type_byte = 8'h4A;
    endcase
    source = {8'(8'h20 + channel), 8'(test_random.below(6) * 37)};
    address = test_random.chance(70) ? 32'h0010_0000 * test_random.below(4) : test_random.next();
    payload_length = type_byte[6] ? test_random.below(max_payload + 1) : 0;
    dw3 = test_random.chance(60) ? 32'h0000_0100 : test_random.next();
    last_random[channel][0] = {type_byte, 8'(test_random.below(2)), 16'(payload_length)};
    last_random[channel][1] = {source, k};
    last_random[channel][2] = address;
    last_random[channel][3] = dw3;
    last_random_length[channel] = payload_length;
    payload_base = last_random[channel][0] ^ last_random[channel][1];
    if (test_random.chance(40)) payload_base = 32'h1234_0000 * (1 + test_random.below(2));
    push_tlp(channel, last_random[channel][0], last_random[channel][1], address, dw3, payload_length, payload_base);
    if (test_random.chance(20)) push_idle(channel, test_random.below(4));
  endfunction

  function automatic void push_framing(int channel);
    bit [15:0] k;
    if (!test_random.chance(12)) begin
      push_random(channel, 10);
      return;
    end
    k = 16'(serial[channel]++);
    case (test_random.below(4))
      0: begin
        streams[channel].push(32'hFB00_0000, 1, 0);
        streams[channel].push(32'h4000_0002, 0, 0);
        streams[channel].push({16'h3300, k}, 0, 0);
        streams[channel].push(32'h0000_4000, 0, 0);
        for (int i = test_random.below(4); i > 0; i--) streams[channel].push(test_random.next(), 0, 0);
      end
      1: begin
        streams[channel].push(32'hFB00_0000, 1, 0);
        streams[channel].push(32'h0000_0001, 0, 0);
        streams[channel].push({16'h3300, k}, 0, test_random.chance(50));
        if (!streams[channel].items[$][33]) streams[channel].push(32'h0000_0040, 0, 1);
      end
      2: streams[channel].push(32'hFB00_0000, 1, 1);
      default: streams[channel].push(test_random.next(), 0, 1);
    endcase
  endfunction

  // An uncompressible write whose next token follows its fourth payload dword. With cut 4 every record is
  // complete, and 35 bytes every nine dwords is more than one slot a beat, so the packer overflows.
  function automatic void push_cut_short(int channel);
    bit [15:0] k;
    k = 16'(serial[channel]++);
    push_tlp(channel, {8'h60, k[15:8], k ^ 16'h5A5A}, {k[7:0] ^ k[15:8], k[15:8], ~k},
             {k * 16'd3, k * 16'd5 + 16'd1}, test_random.next(), 4, test_random.next());
    void'(streams[channel].items.pop_back());
    if (test_random.chance(10)) push_idle(channel, 1);
  endfunction

  // two 3-dword reads in one beat, the second token cutting the first, so a marked beat gives a gap record
  // and two records in one cycle
  function automatic void push_double(int channel);
    bit [15:0] k;
    for (int i = 0; i < 2; i++) begin
      k = 16'(serial[channel]++);
      streams[channel].push({8'hFB, 24'(token_count++)}, 1, 0);
      streams[channel].push({8'h00, k[15:8], k ^ 16'h5A5A}, 0, 0);
      streams[channel].push({k[7:0] ^ k[15:8], k[15:8], ~k}, 0, 0);
      streams[channel].push({k * 16'd3, k * 16'd5 + 16'd1}, 0, 0);
    end
  endfunction

  // A beat of exactly 28 record bytes, so the packer fill level holds from beat to beat. The first read
  // always meets the entry of the previous one and differs in five fields (13 bytes), the second read
  // shares its bank and is sent plain (15 bytes).
  function automatic void push_steady(int channel);
    bit [15:0] k;
    k = 16'(serial[channel]++);
    streams[channel].push({8'hFB, 24'(token_count++)}, 1, 0);
    streams[channel].push({8'h00, k[7:0], k ^ 16'h5A5A}, 0, 0);
    streams[channel].push({k[7:0], k[7:0] ^ 8'h7E, ~k}, 0, 0);
    streams[channel].push({k * 16'd3, 16'h1234}, 0, 0);
    k = 16'(serial[channel]++);
    streams[channel].push({8'hFB, 24'(token_count++)}, 1, 0);
    streams[channel].push({8'h00, k[15:8], k ^ 16'hA5A5}, 0, 0);
    streams[channel].push({k[7:0], k[7:0] ^ 8'h11, ~k}, 0, 0);
    streams[channel].push({k * 16'd7, k * 16'd5 + 16'd1}, 0, 0);
  endfunction

  function automatic void push_long(int channel);
    bit [15:0] k;
    int length;
    k = 16'(serial[channel]++);
    length = 8 + test_random.below(33);
    push_tlp(channel, {8'h40, 8'h00, 16'(length)}, {16'h4400 + 16'(channel), k}, 32'h0800_0000 + {k, 2'b00}, 0,
             length, test_random.next());
  endfunction

  function automatic void push_pattern(int channel);
    case (pattern[channel])
      PATTERN_SUSTAINED: push_sustained(channel);
      PATTERN_RANDOM: push_random(channel, 12);
      PATTERN_FRAMING: push_framing(channel);
      PATTERN_UNCOMPRESSIBLE: push_uncompressible(channel);
      PATTERN_STEADY: push_steady(channel);
      default: push_long(channel);
    endcase
  endfunction

  // A TLP cut off at a stop. Stops 0 to 7 send the token at that dword and end with the beat, stop 8 runs one
  // beat further. The link then goes quiet, and the result tells whether the TLP was complete.
  function automatic bit push_stop_point(int channel, bit long_header, int cut, int stop);
    bit [15:0] k;
    bit [31:0] dwords[$];
    int start;
    int sent;
    k = 16'(serial[channel]++);
    start = stop < 8 ? stop : 4 + channel;
    sent = stop < 8 ? 8 - start : 16 - start;
    dwords.push_back({8'hFB, 24'(token_count++)});
    dwords.push_back({long_header ? 8'h60 : 8'h40, 8'h00, 16'h0010});
    dwords.push_back({16'h4C00 + 16'(channel), k});
    dwords.push_back(32'h000A_0000 + {k, 2'b00});
    if (long_header) dwords.push_back(test_random.next());
    while (dwords.size() < sent) dwords.push_back(test_random.next());
    push_idle(channel, start);
    for (int i = 0; i < sent; i++) streams[channel].push(dwords[i], i == 0, 0);
    return sent > 3 + long_header + cut;
  endfunction

  always @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (feed_on[c]) while (streams[c].items.size() < 64) push_pattern(c);
    end
  end

  task automatic run_traffic(int cycles);
    wait_core(cycles);
  endtask

  function automatic bit streams_busy();
    for (int c = 0; c < 4; c++) begin
      if (traffic_on[c] && streams[c].items.size() != 0) return 1;
      if (rx_valid[c] === 1) return 1;
    end
    return 0;
  endfunction

  task automatic stop_feed();
    for (int c = 0; c < 4; c++) feed_on[c] = 0;
  endtask

  // wait until the streams are sent and the output has been idle for a while
  task automatic wait_quiet(int quiet_cycles, int limit_cycles);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles) begin
      @(posedge core_clk);
      waited++;
      if (streams_busy() || rec_valid === 1) quiet = 0;
      else quiet++;
      if (waited > limit_cycles) fail($sformatf("%s: traffic did not drain in %0d cycles", test_name, limit_cycles));
    end
  endtask

  task automatic wait_sent(int limit_cycles);
    int waited;
    waited = 0;
    while (streams_busy()) begin
      @(posedge core_clk);
      if (++waited > limit_cycles) fail($sformatf("%s: streams not sent in %0d cycles", test_name, limit_cycles));
    end
  endtask

  task automatic set_traffic(int channel, int kind, int percent, int idle);
    pattern[channel] = kind;
    valid_percent[channel] = percent;
    idle_period[channel] = idle;
    traffic_on[channel] = 1;
    feed_on[channel] = 1;
  endtask

  task automatic start_bench(longint ts_start);
    ts_value = 64'(ts_start);
    core_rst_n = 0;
    axi_rst_n = 0;
    for (int c = 0; c < 4; c++) rx_rst_n[c] = 0;
    wait_ns(40.3);
    core_rst_n = 1;
    axi_rst_n = 1;
    for (int c = 0; c < 4; c++) rx_rst_n[c] = 1;
    wait_core(40);
  endtask

  function automatic void finish_channels(bit loss_allowed);
    for (int c = 0; c < 4; c++) model.channels[c].finish(loss_allowed);
    if (bench_errors.size() != 0) fail(bench_errors[0]);
  endfunction

  function automatic longint total_matched();
    longint total;
    total = 0;
    for (int c = 0; c < 4; c++) total += model.channels[c].delivered;
    return total;
  endfunction

  function automatic int latency_cycles(real nanoseconds);
    return int'($ceil(nanoseconds / period_ns));
  endfunction

  function automatic int latency_max_cycles();
    real worst;
    worst = 0;
    for (int c = 0; c < 4; c++) if (model.channels[c].latency_max_ns > worst) worst = model.channels[c].latency_max_ns;
    return latency_cycles(worst);
  endfunction

  function automatic void clear_latency();
    for (int c = 0; c < 4; c++) model.channels[c].latency_max_ns = 0;
  endfunction

  // sustained workload
  task automatic test_workload();
    int rate;
    int lowest;
    start_bench(64'h0000_0003_FFFF_F800);
    set_ctrl(32'h0000_020F);
    wait_core(60);

    // directed beats with two starts at dwords 0 and 5, 1 and 6, 2 and 7
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 3; p++) begin
        push_idle(c, p);
        push_sustained(c);
        push_sustained(c);
        push_idle(c, 6 - p);
      end
      repeat (6000) push_sustained(c);
    end

    // one idle rx cycle in 1,024, because the rx clock runs 300 ppm fast
    window_on = 1;
    for (int c = 0; c < 4; c++) begin
      valid_percent[c] = 100;
      idle_period[c] = 1024;
      traffic_on[c] = 1;
    end
    wait_sent(6000);
    window_on = 0;
    wait_quiet(300, 3000);

    lowest = 1000000;
    for (int c = 0; c < 4; c++) begin
      channel_model state;
      state = model.channels[c];
      $display("channel %0d: %0d beats presented, %0d time slots, %0d data slots, %0d records, %0d gap records", c,
               beats_presented[c], decoders[c].time_slots, decoders[c].data_slots, state.matched, state.gap_records);
      state.finish(0);
      check(state.gap_slots == 0, $sformatf("channel %0d lost slots under the sustained workload", c));
      check(state.gap_records == 1, $sformatf("channel %0d has %0d gap records, expected only the first beat's",
                                                c, state.gap_records));
      check_counters(c, 1, 1);
      require(state.matched >= 6000, $sformatf("channel %0d records (%0d)", c, state.matched));
      require(state.hits >= 5000, $sformatf("channel %0d hits (%0d)", c, state.hits));
      rate = int'($floor((window_beats[c] - 1) * 1000.0 * period_ns / (window_last[c] - window_first[c])));
      $display("channel %0d: %0d beats, %0d records, %0d hits, %0d beats per 1000 cycles", c, window_beats[c],
               state.matched, state.hits, rate);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE beats_per_kcycle %0d", lowest);
    $display("FIGURE latency_cycles %0d", latency_max_cycles());
  endtask

  // random traffic under random backpressure
  task automatic test_backpressure();
    start_bench(64'h0000_0000_0100_0000 + 64'(seed) * 64'h1_0000);
    for (int c = 0; c < 4; c++) set_cut(c, c + 1);
    set_ctrl(32'h0000_020F);
    wait_core(40);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    for (int c = 0; c < 4; c++) set_traffic(c, PATTERN_RANDOM, 35, 0);
    run_traffic(4000);
    ready_midcycle = 1;
    run_traffic(2000);
    ready_midcycle = 0;
    stop_feed();
    wait_sent(3000);
    ready_mode = READY_HIGH;
    wait_quiet(200, 4000);

    for (int c = 0; c < 4; c++) check(model.channels[c].gap_slots == 0, $sformatf("channel %0d lost slots", c));
    finish_channels(0);
    for (int c = 0; c < 4; c++) begin
      check(model.channels[c].gap_records == 1, $sformatf("channel %0d has %0d gap records", c,
                                                          model.channels[c].gap_records));
      check_counters(c, 1, 1);
      require(model.channels[c].matched >= 200, $sformatf("channel %0d records", c));
    end
    $display("words %0d, cycles held %0d, single-cycle ready pulses %0d", words_taken, hold_cycles, ready_low_pulses);
    require(ready_low_pulses >= 50, "single-cycle rec_ready low pulses");
    require(hold_cycles >= 500, "words held by backpressure");
  endtask

  // framing errors, cut lengths and header forms
  task automatic test_random_traffic();
    int lengths_seen;
    start_bench(64'h0000_0001_0000_0000 - 64'd5000);
    set_ctrl(32'h0000_020F);

    // marked first beat of end flags alone, which is no framing error
    for (int c = 0; c < 4; c++) begin
      repeat (8) streams[c].push(test_random.next(), 0, 1);
      push_tlp(c, 32'h0000_0001, {16'h4A00 + 16'(c), 16'(serial[c]++)}, 32'h000C_0000, 0, 0, 0);
      push_idle(c, 2);
    end

    // every channel meets every cut length, and values above 4 are written for 4
    for (int phase = 0; phase < 5; phase++) begin
      for (int c = 0; c < 4; c++) set_cut(c, (phase + c) % 5 == 4 ? 4 + test_random.below(4) : (phase + c) % 5);
      wait_core(30);
      ready_mode = READY_RANDOM;
      ready_percent = 85;
      for (int c = 0; c < 4; c++) set_traffic(c, PATTERN_FRAMING, 20 + 5 * phase, 0);
      run_traffic(1500);
      stop_feed();
      wait_sent(3000);
      ready_mode = READY_HIGH;
      wait_quiet(60, 4000);
    end

    lengths_seen = 0;
    for (int c = 0; c < 4; c++) check(model.channels[c].gap_slots == 0, $sformatf("channel %0d lost slots", c));
    finish_channels(0);
    for (int c = 0; c < 4; c++) begin
      check(model.channels[c].gap_records == 1, $sformatf("channel %0d has %0d gap records", c,
                                                          model.channels[c].gap_records));
      check_counters(c, 1, 1);
      require(model.channels[c].framing_beats >= 10, $sformatf("channel %0d framing errors", c));
      require(decoders[c].long_records >= 20, $sformatf("channel %0d 4-dword headers", c));
      require(model.channels[c].repeats >= 3, $sformatf("channel %0d repeats", c));
      lengths_seen = 0;
      for (int n = 0; n <= 4; n++) if (decoders[c].cut_lengths[n] != 0) lengths_seen |= 1 << n;
      require(lengths_seen == 5'h1F, $sformatf("channel %0d cut lengths from 0 to 4", c));
    end

    // packer overflow from TLPs cut short, two channels at a time so that staging keeps up
    for (int pair = 0; pair < 2; pair++) begin
      longint gaps_before[4];
      for (int c = 2 * pair; c < 2 * pair + 2; c++) begin
        set_cut(c, 4);
        gaps_before[c] = model.channels[c].gap_records;
        valid_percent[c] = 100;
        repeat (400) push_cut_short(c);
        repeat (20) push_uncompressible(c);
      end
      wait_sent(3000);
      wait_quiet(60, 4000);
      for (int c = 2 * pair; c < 2 * pair + 2; c++) begin
        require(model.channels[c].gap_records - gaps_before[c] >= 10, $sformatf("channel %0d packer overflows", c));
        check(model.channels[c].queue.size() == 0, $sformatf("channel %0d lost TLPs after the packer overflows", c));
      end
    end

    // Quick disables under two records a beat, with the packer holding bytes for 7 cycles, so that the gap
    // record and both records of a marked beat meet a partly filled slot.
    set_ctrl({ctrl_value[31:11], 3'd7, ctrl_value[7:0]});
    for (int pair = 0; pair < 2; pair++) begin
      for (int c = 2 * pair; c < 2 * pair + 2; c++) begin
        set_cut(c, 0);
        repeat (1200) push_double(c);
      end
      wait_core(40);
      for (int toggle = 0; toggle < 40; toggle++) begin
        set_enables(ctrl_value[3:0] & ~(4'b11 << 2 * pair));
        set_enables(ctrl_value[3:0] | (4'b11 << 2 * pair));
        wait_core(test_random.below(12));
      end
      wait_sent(3000);
      for (int c = 2 * pair; c < 2 * pair + 2; c++) repeat (20) push_uncompressible(c);
      wait_sent(1000);
      wait_quiet(60, 4000);
      for (int c = 2 * pair; c < 2 * pair + 2; c++)
        check(model.channels[c].queue.size() == 0, $sformatf("channel %0d lost TLPs after the quick disables", c));
    end
    set_ctrl({ctrl_value[31:11], 3'd2, ctrl_value[7:0]});

    for (int c = 0; c < 4; c++) begin
      // The records after a packer overflow are coded against a cleared dictionary that the gap record does not
      // announce, so HITS is not compared here.
      check(model.channels[c].gap_slots == 0, $sformatf("channel %0d lost slots in the packer overflows", c));
      read_counters(c);
      check(counter_values[COUNT_LOST_SLOTS] == 0 && counter_values[COUNT_TLPS] >= 32'(model.channels[c].matched),
            $sformatf("channel %0d LOST_SLOTS %0d and TLPS %0d after the packer overflows, %0d decoded", c,
                      counter_values[COUNT_LOST_SLOTS], counter_values[COUNT_TLPS], model.channels[c].matched));
    end
  endtask

  // directed dictionary cases
  function automatic void push_dictionary(int channel, int phase);
    bit [15:0] first;
    bit [15:0] second;
    bit [31:0] base;
    bit [31:0] other;
    case (phase)
      0: begin
        // one requester: only the tag changes
        for (int i = 0; i < 24; i++) push_tlp(channel, 32'h0000_0001, {16'h5000 + 16'(channel), 16'(i)}, 32'h0002_0000, 0, 0, 0);
        push_idle(channel, 3);

        // two keys on one entry
        first = 16'h1234;
        second = 16'h3412;
        for (int i = 0; i < 12; i++)
          push_tlp(channel, 32'h0000_0001, {i % 2 ? first : second, 16'(16'h0100 + i)}, 32'h0002_0040, 0, 0, 0);

        // one entry in consecutive beats (bypass of the previous write)
        for (int i = 0; i < 16; i++)
          push_tlp(channel, 32'h4000_0003, {16'h6600 + 16'(channel), 16'(16'h0200 + i)}, 32'h0003_0000, 0, 3, i);

        // lookup groups in one bank: the second record of each group is plain
        for (int i = 0; i < 20; i++)
          push_tlp(channel, 32'h0000_0001, {i % 2 ? 16'h0105 : 16'h0102, 16'(16'h0300 + i)}, 32'h0004_0000, 0, 0, 0);
        push_idle(channel, 5);

        // each field alone, then no change at all
        push_tlp(channel, 32'h4400_0010, 32'h7701_0001, 32'h0000_1000, 0, 0, 0);
        push_idle(channel, 8);
        push_tlp(channel, 32'h4400_0011, 32'h7701_0001, 32'h0000_1000, 0, 0, 0);
        push_idle(channel, 8);
        push_tlp(channel, 32'h4401_0011, 32'h7701_0001, 32'h0000_1000, 0, 0, 0);
        push_idle(channel, 8);
        push_tlp(channel, 32'h4401_0011, 32'h7701_0002, 32'h0000_1000, 0, 0, 0);
        push_idle(channel, 8);
        push_tlp(channel, 32'h4401_0011, 32'h7701_0002, 32'h0000_1004, 0, 0, 0);
        push_idle(channel, 8);
        push_tlp(channel, 32'h4401_0011, 32'h7701_0002, 32'h0001_1004, 0, 0, 0);
        push_idle(channel, 8);
        push_tlp(channel, 32'h4401_0011, 32'h7701_0002, 32'h0001_1004, 0, 0, 0);
        push_idle(channel, 8);
      end
      1: begin
        // repeats with a 4-dword cut
        base = 32'hC0DE_0000 + 32'(channel);
        other = 32'h0BAD_0000 + 32'(channel);
        push_tlp(channel, 32'h4000_0004, 32'h7802_0010, 32'h0000_2000, 0, 4, base);
        push_idle(channel, 8);
        push_tlp(channel, 32'h4000_0004, 32'h7802_0011, 32'h0000_2000, 0, 4, base);
        push_idle(channel, 8);
        push_tlp(channel, 32'h4000_0006, 32'h7802_0012, 32'h0000_2000, 0, 6, base);
        push_idle(channel, 8);
        push_tlp(channel, 32'h4000_0002, 32'h7802_0013, 32'h0000_2000, 0, 2, base);
        push_idle(channel, 8);
        push_tlp(channel, 32'h4000_0002, 32'h7802_0014, 32'h0000_2000, 0, 2, base);
        push_idle(channel, 8);
        push_tlp(channel, 32'h4000_0000, 32'h7802_0015, 32'h0000_2000, 0, 0, base);
        push_idle(channel, 8);
        push_tlp(channel, 32'h4000_0004, 32'h7802_0016, 32'h0000_2000, 0, 4, other);
        push_idle(channel, 8);
        push_tlp(channel, 32'h4000_0004, 32'h7802_0017, 32'h0000_2000, 0, 4, other);
        push_idle(channel, 8);
        for (int i = 0; i < 12; i++) begin
          push_tlp(channel, 32'h6000_0004, 32'h7902_0000 + 32'(i), 32'h0000_0001, 32'h0000_3000 + 32'(i % 3) * 32'h40,
                   4 + i % 2, i % 4 == 3 ? other : base);
          push_idle(channel, i % 8);
        end
      end
      2: begin
        // 4-dword headers, short payloads and groups in opposite banks
        for (int i = 0; i < 16; i++)
          push_tlp(channel, 32'h6000_0000 + 32'(i % 4), 32'h7A02_0000 + 32'(i), 32'h0000_0002, 32'h0000_4000 + 32'(i * 4),
                   i % 4, base + 32'(i));
        for (int i = 0; i < 20; i++)
          push_tlp(channel, 32'h0000_0001, {requester(channel, i % 2), 16'(16'h0400 + i)}, 32'h0005_0000, 0, 0, 0);
        push_idle(channel, 7);
      end
      3: begin
        for (int i = 0; i < 60; i++) push_random(channel, 8);
      end
      default: begin
        // The packer's largest input: a 35-byte record formed at dword 1 of a beat and a plain 15-byte record
        // formed at dword 7 of the same beat, whatever the packer holds already. Both keys hash to bank k[7].
        // The pairs come at 45% of rx cycles, because four channels at full rate would overflow staging.
        for (int i = 0; i < 200; i++) begin
          bit [15:0] k;
          k = 16'(serial[channel]++);
          push_idle(channel, 1);
          push_tlp(channel, {8'h60, k[15:8], k ^ 16'h3C3C}, {k[7:0] ^ k[15:8], k[15:8], ~k},
                   {k * 16'd3, k * 16'd5 + 16'd1}, test_random.next(), 4, test_random.next());
          push_tlp(channel, 32'h0000_0001, {8'h00, k[7:0], k}, 32'h0006_0000, 0, 0, 0);
        end
      end
    endcase
  endfunction

  // Two TLPs with one header on channel 0 whose 4-dword cuts differ in dword 1 only. Their CRC-32C differ
  // only in bit 29, so both payload hashes are 0x99D3EF7C and the second record is a repeat; the model
  // matches each record's cut against its own TLP's payload.
  task automatic push_hash_collision();
    bit [31:0] header[3];
    bit [3:0][31:0] cuts[2];
    header = '{32'hCEA7_C947, 32'h536D_DACA, 32'hAF3F_E315};
    cuts[0] = {32'h39B2_1489, 32'h7D05_5564, 32'h2DC0_9DE2, 32'h7BB3_875C};
    cuts[1] = {32'h39B2_1489, 32'h7D05_5564, 32'h42F8_AFAD, 32'h7BB3_875C};
    require(payload_hash(cuts[0], 4) == 32'h99D3_EF7C && payload_hash(cuts[1], 4) == 32'h99D3_EF7C,
            "two different cuts with one payload hash");
    // beat 1: token, header, four payload dwords; beat 2: LCRC, token, header, three payload dwords;
    // beat 3: the last payload dword and the LCRC
    for (int t = 0; t < 2; t++) begin
      streams[0].push({8'hFB, 24'(token_count++)}, 1, 0);
      for (int i = 0; i < 3; i++) streams[0].push(header[i], 0, 0);
      for (int i = 0; i < 4; i++) streams[0].push(cuts[t][i], 0, 0);
      streams[0].push(32'h5EC0_0000 + 32'(t), 0, 1);
    end
    valid_percent[0] = 100;
    idle_period[0] = 0;
    traffic_on[0] = 1;
    wait_sent(200);
    wait_quiet(60, 2000);
    check(model.channels[0].matched == 2 && model.channels[0].hits == 1 && model.channels[0].repeats == 1,
          $sformatf("channel 0: %0d records, %0d hits, %0d repeats from the two TLPs with one payload hash, expected 2, 1, 1",
                    model.channels[0].matched, model.channels[0].hits, model.channels[0].repeats));
  endtask

  task automatic test_dictionary();
    int cuts[5] = '{0, 4, 2, 7, 4};
    start_bench(64'h0000_0002_0000_0000);
    set_ctrl(32'h0000_020F);
    set_cut(0, 4);
    push_hash_collision();
    for (int phase = 0; phase < 5; phase++) begin
      for (int c = 0; c < 4; c++) set_cut(c, cuts[phase]);
      wait_core(30);
      for (int c = 0; c < 4; c++) begin
        push_dictionary(c, phase);
        valid_percent[c] = phase == 4 ? 45 : c == 0 ? 100 : 60 + 10 * c;
        idle_period[c] = 0;
        traffic_on[c] = 1;
      end
      wait_sent(4000);
      wait_quiet(60, 3000);
    end

    finish_channels(0);
    for (int c = 0; c < 4; c++) begin
      check(model.channels[c].gap_records == 1, $sformatf("channel %0d has %0d gap records", c,
                                                          model.channels[c].gap_records));
      check_counters(c, 1, 1);
      $display("channel %0d: %0d records, %0d hits, %0d repeats, %0d plain", c, model.channels[c].matched,
               model.channels[c].hits, model.channels[c].repeats, model.channels[c].plain_records);
      require(model.channels[c].plain_records >= 8, $sformatf("channel %0d plain records", c));
      require(model.channels[c].repeats >= 6, $sformatf("channel %0d repeats", c));
      require(model.channels[c].hits >= 100, $sformatf("channel %0d hits", c));
      require(decoders[c].long_records >= 20, $sformatf("channel %0d 4-dword headers", c));
    end
  endtask

  // staging overflow and resync
  task automatic test_overflow();
    longint recovered[4];
    longint gaps_before;
    start_bench(64'h0000_0004_0000_0000);
    set_cut(0, 0);
    set_cut(1, 4);
    set_cut(2, 2);
    set_cut(3, 4);
    set_ctrl(32'h0000_020F);
    wait_core(40);

    // channel 0 hits the dictionary on every cycle through the resync
    set_traffic(0, PATTERN_SUSTAINED, 100, 1024);
    set_traffic(1, PATTERN_UNCOMPRESSIBLE, 100, 1024);
    set_traffic(2, PATTERN_RANDOM, 50, 0);
    set_traffic(3, PATTERN_SUSTAINED, 60, 0);

    // Three rounds of overflow, single-cycle releases and recovery. The last runs at age limit 7, so the packers
    // still hold part of a slot when the clear is applied, and that part must not reach the resync slot.
    for (int round = 0; round < 3; round++) begin
      if (round == 2) set_ctrl(32'h0000_070F);
      valid_percent[1] = 100;
      ready_mode = READY_LOW;
      run_traffic(900);
      ready_mode = READY_PULSES;
      ready_pulse_period = 12;
      run_traffic(600);

      // With four channels backlogged each is served half a slot a cycle, so channel 1 slows down below that.
      ready_mode = READY_HIGH;
      valid_percent[1] = 40;
      run_traffic(1200);
    end
    for (int c = 0; c < 4; c++) recovered[c] = model.channels[c].matched_since_gap_slot;
    stop_feed();
    wait_sent(2000);
    wait_quiet(100, 4000);
    for (int c = 0; c < 4; c++) begin
      $display("channel %0d: %0d gap slots, %0d slots lost, %0d resync slots, %0d records after the last gap slot", c,
               model.channels[c].gap_slots, model.channels[c].lost_reported, decoders[c].resync_slots, recovered[c]);
      require(model.channels[c].gap_slots >= 1 && decoders[c].resync_slots >= 1, $sformatf("channel %0d resync", c));
      require(recovered[c] >= 50, $sformatf("channel %0d recovery after the resync", c));
    end

    // overflow at the end of traffic: the link goes quiet while staging is full
    set_traffic(3, PATTERN_UNCOMPRESSIBLE, 100, 1024);
    gaps_before = model.channels[3].gap_slots;
    ready_mode = READY_LOW;
    run_traffic(500);
    stop_feed();
    wait_sent(1000);
    wait_core(300);
    ready_mode = READY_HIGH;
    wait_quiet(200, 4000);
    require(model.channels[3].gap_slots > gaps_before, "channel 3 overflow at the end of traffic");
    check(last_slot_kind[3] == SLOT_GAP, "channel 3: the trace does not end with a gap slot after its overflow");

    finish_channels(1);
    for (int c = 0; c < 4; c++) begin
      check_counters(c, 0, 1);
      check(counter_values[COUNT_BEATS] == 32'(model.channels[c].beats) &&
            counter_values[COUNT_TLPS] == 32'(model.channels[c].records) && counter_values[COUNT_FRAMING] == 0,
            $sformatf("channel %0d BEATS %0d TLPS %0d FRAMING %0d, model %0d %0d 0", c, counter_values[COUNT_BEATS],
                      counter_values[COUNT_TLPS], counter_values[COUNT_FRAMING], model.channels[c].beats,
                      model.channels[c].records));
    end
  endtask

  // uncompressible write bursts
  task automatic test_burst();
    start_bench(64'h0000_0005_0000_0000);
    for (int c = 0; c < 4; c++) set_cut(c, 4);
    set_ctrl(32'h0000_020F);
    wait_core(40);
    for (int c = 0; c < 4; c++) begin
      pattern[c] = PATTERN_UNCOMPRESSIBLE;
      valid_percent[c] = 100;
      idle_period[c] = 1024;
      traffic_on[c] = 1;
    end

    // two channels at full rate and two in bursts, then the other way round
    for (int half = 0; half < 2; half++) begin
      for (int c = 0; c < 4; c++) feed_on[c] = (c / 2) == half;
      // Each burst leaves the full-rate channels about 15 slots behind, which they cannot make up.
      for (int b = 0; b < 3; b++) begin
        run_traffic(500);
        for (int c = 0; c < 4; c++) if ((c / 2) != half) repeat (24) push_uncompressible(c);
      end
      run_traffic(300);
      stop_feed();
      wait_sent(2000);
      wait_quiet(100, 4000);
    end

    for (int c = 0; c < 4; c++) check(model.channels[c].gap_slots == 0, $sformatf("channel %0d lost slots", c));
    finish_channels(0);
    for (int c = 0; c < 4; c++) begin
      check(model.channels[c].gap_records == 1, $sformatf("channel %0d has %0d gap records", c,
                                                          model.channels[c].gap_records));
      check(model.channels[c].full_records == model.channels[c].matched,
            $sformatf("channel %0d: %0d of %0d records were compressed", c,
                      model.channels[c].matched - model.channels[c].full_records, model.channels[c].matched));
      check_counters(c, 1, 1);
    end
    for (int c = 0; c < 4; c++) require(model.channels[c].matched >= 1400, $sformatf("channel %0d records", c));
    require(decoders[0].straddled_records >= 1000, "records that continue in the next slot");

    // Channel 0 takes a beat on every rx cycle until the faster rx clock fills its elastic buffer, about once
    // in 3,300 cycles. The beat after each drop is read straight after the one before, so its gap record and
    // two records land on a packer that holds 40 bytes, then 43, 46 and so on, and the second of them is
    // the first record to start in the third slot.
    begin
      longint gaps_before;
      set_cut(0, 0);
      gaps_before = model.channels[0].gap_records;
      idle_period[0] = 0;
      repeat (19) push_double(0);
      pattern[0] = PATTERN_STEADY;
      feed_on[0] = 1;
      run_traffic(24000);
      stop_feed();
      wait_sent(2000);
      repeat (20) push_uncompressible(0);
      wait_sent(1000);
      wait_quiet(100, 4000);
      check(model.channels[0].queue.size() == 0, "channel 0 lost TLPs after the full rate run");
      check(model.channels[0].gap_slots == 0, "channel 0 lost slots in the full rate run");
      $display("channel 0: %0d gap records in the full rate run", model.channels[0].gap_records - gaps_before);
    end
  endtask

  // latency with staging empty
  task automatic test_latency();
    int worst;
    int age_long;
    int age_short;
    start_bench(64'h0000_0007_FFFF_FB00);
    set_ctrl(32'h0000_020F);
    for (int c = 0; c < 4; c++) begin
      valid_percent[c] = 100;
      idle_period[c] = 0;
      traffic_on[c] = 1;
    end
    wait_core(60);
    clear_latency();

    // four channels together, with a time slot from an enable edge meeting the data
    for (int i = 0; i < 48; i++) begin
      if (i % 4 != 3) begin
        for (int c = 0; c < 4; c++) push_sustained(c);
        wait_core(60);
      end else begin
        for (int c = 0; c < 3; c++) push_sustained(c);
        wait_core(4 + (i / 4) % 12);
        set_enables(4'h7);
        set_enables(4'hF);
        wait_core(60);
      end
    end
    wait_quiet(50, 2000);
    worst = latency_max_cycles();
    $display("largest latency with staging empty: %0d cycles from the rx pin", worst);
    $display("FIGURE latency_empty_cycles %0d", worst);
    check(worst <= LATENCY_LIMIT_CYCLES, $sformatf("latency %0d cycles from the rx pin, limit %0d", worst,
                                                   LATENCY_LIMIT_CYCLES));
    require(model.channels[0].matched >= 40 && model.channels[3].matched >= 30, "isolated records");
    require(model.channels[3].time_slots >= 12, "time slots meeting data");

    // packer age limit
    set_ctrl(32'h0000_070F);
    wait_core(20);
    clear_latency();
    repeat (12) begin
      push_sustained(0);
      wait_core(60);
    end
    age_long = latency_cycles(model.channels[0].latency_max_ns);
    set_ctrl(32'h0000_010F);
    wait_core(20);
    clear_latency();
    repeat (12) begin
      push_sustained(0);
      wait_core(60);
    end
    age_short = latency_cycles(model.channels[0].latency_max_ns);
    $display("latency with age limit 7: %0d cycles, with 1: %0d cycles", age_long, age_short);
    check(age_long - age_short >= 4 && age_long - age_short <= 8,
          $sformatf("age limit 7 against 1 moves latency by %0d cycles, expected 6", age_long - age_short));
    wait_quiet(50, 2000);
    finish_channels(1);
    for (int c = 0; c < 3; c++) check(model.channels[c].gap_records == 1, $sformatf("channel %0d lost records", c));
  endtask

  // time slots across the 16-bit time wrap
  task automatic test_time_wrap();
    longint wrap;
    longint rise;
    int rise_slots;
    bit periodic;
    bit in_queue;
    wrap = 64'h0000_00AB_0000_0000;
    start_bench(wrap - 64'd33000);
    set_cut(0, 4);
    // channel 1 stays disabled until the wrap
    set_ctrl(32'h0000_020D);
    for (int c = 0; c < 4; c++) begin
      valid_percent[c] = 100;
      idle_period[c] = 0;
      traffic_on[c] = 1;
    end

    // channel 3 sends a record every 4,000 cycles, channels 1 and 2 nothing
    for (int i = 0; i < 8; i++) begin
      push_sustained(3);
      wait_core(4000);
    end

    // channel 0 queues about 90 slots that drain across the periodic time slot and the wrap
    ready_mode = READY_PULSES;
    ready_pulse_period = 3;
    set_traffic(0, PATTERN_UNCOMPRESSIBLE, 100, 1024);
    run_traffic(150);
    pattern[0] = PATTERN_SUSTAINED;
    valid_percent[0] = 70;
    run_traffic(700);

    // channel 2 is enabled again at the wrap, after its periodic time slot, and channel 1 is enabled for the
    // first time, 32,768 counts or more after its time slot of the core reset
    rise = longint'(ts_value);
    require(decoders[1].time_slot_values.size() == 1 && rise - decoders[1].time_slot_values[0] >= 32768,
            "channel 1 enabled 32,768 counts or more after its only time slot");
    set_enables(4'hB);
    set_enables(4'hF);
    set_traffic(2, PATTERN_SUSTAINED, 50, 0);
    run_traffic(400);
    stop_feed();
    repeat (4) push_sustained(1);
    push_sustained(3);
    wait_sent(2000);
    ready_mode = READY_HIGH;
    wait_quiet(100, 4000);

    finish_channels(1);
    for (int c = 0; c < 4; c++) begin
      $display("channel %0d: %0d time slots, %0d data slots, %0d queued 50 cycles or more, %0d records", c,
               decoders[c].time_slots, decoders[c].data_slots, decoders[c].queued_slots, model.channels[c].matched);
      check(model.channels[c].gap_slots == 0 && model.channels[c].gap_records == 1,
            $sformatf("channel %0d lost records", c));

      // a time slot 32,768 counts after the previous one, give or take a few cycles of data slots (channel 1,
      // disabled until the wrap, is checked below)
      if (c == 1) continue;
      periodic = 0;
      for (int i = 1; i < decoders[c].time_slot_values.size(); i++) begin
        if (decoders[c].time_slot_values[i] - decoders[c].time_slot_values[i - 1] >= 32768 &&
            decoders[c].time_slot_values[i] - decoders[c].time_slot_values[i - 1] <= 32768 + 64) periodic = 1;
      end
      check(periodic, $sformatf("channel %0d has no time slot 32,768 counts after the previous one", c));
    end
    // one enable rise gives one time slot of channel 1
    rise_slots = 0;
    foreach (decoders[1].time_slot_values[i]) rise_slots += decoders[1].time_slot_values[i] >= rise;
    check(decoders[1].time_slots == 2 && rise_slots == 1 && decoders[1].time_slot_values[1] <= rise + 64,
          $sformatf("channel 1: %0d time slots, %0d from its enable rise at %0d on, expected 2 and 1 (the second at %0d)",
                    decoders[1].time_slots, rise_slots, rise,
                    decoders[1].time_slot_values.size() > 1 ? decoders[1].time_slot_values[1] : -1));
    in_queue = 0;
    foreach (decoders[0].time_slot_values[i]) begin
      if (decoders[0].time_slot_values[i] > decoders[0].first_data_time &&
          decoders[0].time_slot_values[i] < decoders[0].last_data_time) in_queue = 1;
    end
    require(in_queue, "a time slot of channel 0 among its queued data slots");
    require(decoders[0].first_data_time < wrap && decoders[0].last_data_time >= wrap, "queued slots across the time wrap");
    require(decoders[0].queued_slots >= 30, "queued slots in channel 0");
    require(decoders[2].time_slots >= 4, "a time slot from the enable at the wrap");
    require(model.channels[3].matched == 9 && model.channels[1].matched == 4, "sparse records");
  endtask

  // capture disable and enable
  task automatic test_capture();
    start_bench(64'h0000_0006_0000_0000);
    for (int c = 0; c < 4; c++) set_cut(c, 2);
    set_ctrl(32'h0000_020F);
    wait_core(40);
    wait_status(0, 1, 100);
    for (int c = 0; c < 4; c++) set_traffic(c, PATTERN_LONG, 80, 0);
    run_traffic(300);

    // one channel at a time, mostly in mid-TLP
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < 4; c++) begin
        run_traffic(50 + test_random.below(100));
        set_enables(ctrl_value[3:0] & ~(4'b1 << c));
        wait_status(c, 0, 600);
        run_traffic(test_random.below(60));
        set_enables(ctrl_value[3:0] | (4'b1 << c));
        wait_status(c, 1, 100);
      end
    end

    // back-to-back register writes
    for (int c = 0; c < 4; c++) begin
      run_traffic(80);
      set_enables(ctrl_value[3:0] & ~(4'b1 << c));
      set_enables(ctrl_value[3:0] | (4'b1 << c));
    end
    run_traffic(80);
    set_enables(4'h0);
    set_enables(4'hF);
    set_enables(4'h0);
    set_enables(4'hF);
    run_traffic(300);
    stop_feed();
    wait_sent(3000);
    wait_quiet(80, 4000);
    for (int c = 0; c < 4; c++) begin
      check(model.channels[c].queue.size() == 0, $sformatf("channel %0d lost TLPs after the last enable", c));
      require(model.channels[c].gap_records >= 4, $sformatf("channel %0d gap records from stops", c));
      require(model.channels[c].matched >= 40, $sformatf("channel %0d records", c));
    end

    // capture reset on a stopped channel, with the buffer pointers at several positions
    for (int c = 0; c < 4; c++) valid_percent[c] = 100;
    for (int i = 0; i < 12; i++) begin
      int c;
      int beats;
      c = i % 4;
      beats = 1 + (i * 5) % 7;
      for (int b = 0; b < beats; b++)
        push_tlp(c, 32'h4000_0003, {16'h4800 + 16'(c), 16'(serial[c]++)}, 32'h0009_0000 + 32'(b * 4), 0, 3,
                 test_random.next());
      wait_sent(500);
      wait_quiet(40, 2000);
      check(model.channels[c].queue.size() == 0, $sformatf("channel %0d lost TLPs before its disable", c));
      set_enables(ctrl_value[3:0] & ~(4'b1 << c));
      wait_status(c, 0, 400);
      wait_ns(0.2 + test_random.below(600) / 1000.0);
      rx_rst_n[c] = 0;
      model.channels[c].mark_next = 1;
      wait_ns(32.0 + test_random.below(8));
      rx_rst_n[c] = 1;
      wait_core(20 + test_random.below(20));
      set_enables(ctrl_value[3:0] | (4'b1 << c));
      wait_core(20);
      repeat (6) push_sustained(c);
      wait_sent(500);
      wait_quiet(60, 2000);
      check(model.channels[c].queue.size() == 0,
            $sformatf("channel %0d lost TLPs after a capture reset with %0d beats written", c, beats));
    end

    // Disable while backpressure keeps staging full, so that the resync comes after the clock stops. Half of
    // the channels are enabled again before the backpressure ends, so that the gap and time slots meet.
    for (int c = 0; c < 4; c++) begin
      longint gaps_before;
      longint delivered;
      set_cut(c, 4);
      set_traffic(c, PATTERN_UNCOMPRESSIBLE, 100, 1024);
      ready_mode = READY_LOW;
      run_traffic(400);
      set_enables(ctrl_value[3:0] & ~(4'b1 << c));
      run_traffic(200);
      stop_feed();
      wait_sent(1000);
      wait_status(c, 0, 1500);
      wait_core(200);
      wait_status(c, 0, 200);
      if (c % 2 == 1) begin
        set_enables(ctrl_value[3:0] | (4'b1 << c));
        wait_core(30);
      end
      gaps_before = model.channels[c].gap_slots;
      ready_mode = READY_HIGH;
      wait_quiet(100, 4000);
      check(model.channels[c].gap_slots > gaps_before,
            $sformatf("channel %0d: no gap slot after the overflow of its disabled channel", c));
      delivered = model.channels[c].matched;
      if (c % 2 == 0) begin
        set_enables(ctrl_value[3:0] | (4'b1 << c));
        wait_core(30);
      end
      valid_percent[c] = 50;
      repeat (40) push_uncompressible(c);
      wait_sent(2000);
      wait_quiet(100, 4000);
      check(model.channels[c].queue.size() == 0 && model.channels[c].matched - delivered == 40,
            $sformatf("channel %0d delivered %0d of 40 TLPs after it was enabled again", c,
                      model.channels[c].matched - delivered));
    end

    // Each stop ends a TLP at a different dword of its header or cut. A TLP that was not complete must
    // give a gap record when the channel drains, and one that was complete must not.
    for (int c = 0; c < 4; c++) begin
      valid_percent[c] = 100;
      idle_period[c] = 0;
      incomplete_stops[c] = 0;
    end
    set_enables(4'h0);
    for (int c = 0; c < 4; c++) wait_status(c, 0, 600);
    set_enables(4'hF);
    wait_core(20);
    for (int long_header = 0; long_header < 2; long_header++) begin
      for (int cut = 0; cut <= 4; cut++) begin
        for (int c = 0; c < 4; c++) set_cut(c, cut);
        for (int step = 0; step < 9; step++) begin
          longint gaps_before[4];
          bit complete[4];
          for (int c = 0; c < 4; c++) begin
            gaps_before[c] = model.channels[c].gap_records;
            complete[c] = push_stop_point(c, long_header[0], cut, (step + 2 * c) % 9);
          end
          wait_sent(200);
          wait_core(20);
          set_enables(4'h0);
          for (int c = 0; c < 4; c++) wait_status(c, 0, 400);
          wait_quiet(30, 1000);
          for (int c = 0; c < 4; c++) begin
            check(model.channels[c].gap_records - gaps_before[c] == 2 - complete[c],
                  $sformatf("channel %0d: %0d gap records, expected %0d, for a %0d-dword header, cut %0d, stop %0d",
                            c, model.channels[c].gap_records - gaps_before[c], 2 - complete[c], 3 + long_header,
                            cut, (step + 2 * c) % 9));
            incomplete_stops[c] += !complete[c];
          end
          set_enables(4'hF);
          wait_core(20);
        end
      end
    end

    // A short burst reaches an idle channel in each cycle around its disable. Whatever was taken before the
    // stop must leave before STATUS shows the clock stopped, and not after the next enable.
    for (int c = 0; c < 4; c++) set_cut(c, 2);
    for (int step = 0; step < 48; step++) begin
      fork
        set_enables(4'h0);
        for (int delay = 0; delay < 24; delay++) begin
          for (int c = 0; c < 4; c++) begin
            if ((step + 5 * c) % 24 == delay) begin
              push_sustained(c);
              if (step >= 24) push_tlp(c, 32'h4000_0002, {16'h4E00 + 16'(c), 16'(serial[c]++)}, 32'h000B_0000, 0, 2,
                                       test_random.next());
            end
          end
          wait_core(1);
        end
      join
      wait_sent(200);
      for (int c = 0; c < 4; c++) wait_status(c, 0, 400);
      wait_core(10 + test_random.below(20));
      set_enables(4'hF);
      wait_core(20);
    end
    for (int c = 0; c < 4; c++) repeat (4) push_sustained(c);
    wait_sent(500);
    wait_quiet(60, 2000);
    for (int c = 0; c < 4; c++)
      check(model.channels[c].queue.size() == 0, $sformatf("channel %0d lost TLPs after the disable bursts", c));

    finish_channels(1);
    for (int c = 0; c < 4; c++) begin
      check(decoders[c].time_slots >= enable_rises[c] + 1,
            $sformatf("channel %0d: %0d time slots for %0d enables", c, decoders[c].time_slots, enable_rises[c]));
      check_counters(c, 0, -1);
      require(incomplete_stops[c] == 55, $sformatf("channel %0d stops before completion (%0d)", c, incomplete_stops[c]));
    end
  endtask

  // Resets move 200 ps off the clock edges, so that no release meets an edge.
  task automatic pulse_reset(int which, real length_ns);
    wait_ns(0.2);
    if (which == 0 || which == 6) core_rst_n = 0;
    if (which == 1 || which == 6) axi_rst_n = 0;
    for (int c = 0; c < 4; c++) begin
      if (which == 2 + c || which == 6) begin
        rx_rst_n[c] = 0;
        model.channels[c].mark_next = 1;
      end
    end
    if (which == 1 || which == 6) for (int c = 0; c < 4; c++) model.set_cut(c, 0, 1, $realtime / 1ns);
    wait_ns(length_ns);
    core_rst_n = 1;
    axi_rst_n = 1;
    for (int c = 0; c < 4; c++) rx_rst_n[c] = 1;
  endtask

  function automatic void snapshot(ref longint matched[4], ref longint gaps[4]);
    for (int c = 0; c < 4; c++) begin
      matched[c] = model.channels[c].delivered;
      gaps[c] = model.channels[c].gaps_seen;
    end
  endfunction

  // each reset alone in mid-traffic
  task automatic test_reset_alone();
    longint matched[4];
    longint gaps[4];
    bit [31:0] value;
    start_bench(64'h0000_0008_0000_0000);
    for (int c = 0; c < 4; c++) set_cut(c, 2);
    set_ctrl(32'h0000_020F);
    wait_core(40);
    for (int c = 0; c < 4; c++) set_traffic(c, PATTERN_RANDOM, 35, 0);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    run_traffic(400);

    // capture resets; the other channels run on
    for (int n = 0; n < 4; n++) begin
      snapshot(matched, gaps);
      wait_ns(test_random.below(1000) / 1000.0);
      pulse_reset(2 + n, 32.0 + test_random.below(60));
      run_traffic(400);
      for (int c = 0; c < 4; c++) begin
        if (c == n) begin
          check(model.channels[c].gaps_seen > gaps[c],
                $sformatf("channel %0d: no gap after its capture reset", c));
          check(model.channels[c].delivered > matched[c] + 10, $sformatf("channel %0d did not resume after its capture reset", c));
        end else begin
          check(model.channels[c].gaps_seen == gaps[c],
                $sformatf("channel %0d lost data in the capture reset of channel %0d", c, n));
        end
      end
    end

    // register reset, with a read response held at the port when it falls
    snapshot(matched, gaps);
    @(negedge axi_clk);
    s_axi_araddr = REG_CTRL;
    s_axi_arvalid = 1;
    s_axi_rready = 0;
    do @(posedge axi_clk); while (s_axi_arready !== 1);
    @(negedge axi_clk);
    s_axi_arvalid = 0;
    do @(posedge axi_clk); while (s_axi_rvalid !== 1);
    wait_ns(4.5 + test_random.below(1000) / 1000.0);
    check(s_axi_rvalid === 1, "read response not held while rready is low");
    axi_rst_n = 0;
    #1ps;
    check(s_axi_rvalid === 0, "rvalid is still high after the register reset fell");
    s_axi_rready = 1;
    for (int c = 0; c < 4; c++) model.set_cut(c, 0, 1, $realtime / 1ns);
    wait_ns(40.0 + test_random.below(40));

    // a write held at the port across the release
    @(negedge axi_clk);
    s_axi_awaddr = REG_CTRL;
    s_axi_awvalid = 1;
    s_axi_wdata = 32'h0000_020F;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    wait_ns(8.3);
    axi_rst_n = 1;
    axi_write(REG_CTRL, 32'h0000_020F);
    ctrl_value = 32'h0000_020F;
    expect_register(REG_CTRL, 32'h0000_020F, "CTRL after the register reset");
    expect_register(reg_cut(0), 32'h0, "CUT0 after the register reset");
    run_traffic(400);
    for (int c = 0; c < 4; c++) model.set_cut(c, 0, 0);
    run_traffic(300);
    for (int c = 0; c < 4; c++) begin
      check(model.channels[c].gaps_seen > gaps[c],
            $sformatf("channel %0d: no gap after the register reset stopped it", c));
      check(model.channels[c].delivered > matched[c] + 10, $sformatf("channel %0d did not resume after the register reset", c));
    end

    // core reset; registers keep their values and channels resume on their own
    set_cut_live(1, 3);
    ready_mode = READY_HIGH;
    run_traffic(100);
    snapshot(matched, gaps);
    wait_ns(test_random.below(1000) / 1000.0);
    pulse_reset(0, 32.0 + test_random.below(60));
    axi_read(REG_CTRL, value);
    check(value == 32'h0000_020F, $sformatf("CTRL reads %08h after the core reset", value));
    expect_register(reg_cut(1), 32'h3, "CUT1 after the core reset");
    run_traffic(500);
    for (int c = 0; c < 4; c++)
      check(model.channels[c].matched >= 10 && decoders[c].time_slots >= 1,
            $sformatf("channel %0d did not resume after the core reset", c));

    // counters are cleared by the core reset
    stop_feed();
    wait_sent(2000);
    wait_quiet(60, 3000);
    pulse_reset(0, 32.0);
    wait_core(40);
    for (int c = 0; c < 4; c++) begin
      read_counters(c);
      for (int k = 0; k < 7; k++)
        check(counter_values[k] == 0, $sformatf("counter %0d of channel %0d is %0d after the core reset", k, c,
                                                counter_values[k]));
    end
    for (int c = 0; c < 4; c++) feed_on[c] = 1;
    run_traffic(300);
    stop_feed();
    wait_sent(2000);
    wait_quiet(60, 3000);
    finish_channels(1);
    for (int c = 0; c < 4; c++) begin
      check_counters(c, 0, 1);
      require(model.channels[c].matched >= 20, $sformatf("channel %0d records after the last reset", c));
    end
  endtask

  // resets at their minimum length, and in each cycle of a transfer between clocks
  task automatic test_reset_min();
    longint matched[4];
    longint gaps[4];
    longint presented;
    bit [31:0] value;
    start_bench(64'h0000_0009_0000_0000 - 64'(seed) * 64'd77);
    for (int c = 0; c < 4; c++) set_cut(c, 1);
    set_ctrl(32'h0000_020F);
    wait_core(40);
    for (int c = 0; c < 4; c++) set_traffic(c, PATTERN_RANDOM, 30, 0);
    ready_mode = READY_RANDOM;
    ready_percent = 80;

    // from a random state: core, register, each capture reset, then all together
    for (int r = 0; r < 7; r++) begin
      run_traffic(150 + test_random.below(300));
      snapshot(matched, gaps);
      wait_ns(test_random.below(1000) / 1000.0);
      pulse_reset(r, 32.0);
      if (r == 1 || r == 6) begin
        set_ctrl(32'h0000_020F);
        expect_register(reg_cut(2), 32'h0, "CUT2 after the register reset");
      end
      run_traffic(400);
      if (r == 1) for (int c = 0; c < 4; c++) model.set_cut(c, 0, 0);
      for (int c = 0; c < 4; c++)
        check(model.channels[c].delivered > matched[c] + 5,
              $sformatf("channel %0d did not resume after reset case %0d", c, r));
    end
    stop_feed();
    wait_sent(2000);
    ready_mode = READY_HIGH;
    wait_quiet(60, 3000);

    // a beat crossing the elastic buffer, reset in each rx cycle (capture reset) or core cycle (core reset)
    for (int c = 0; c < 4; c++) valid_percent[c] = 100;
    for (int which = 0; which < 2; which++) begin
      for (int k = 0; k < (which == 0 ? 8 : 16); k++) begin
        int c;
        c = k % 4;
        presented = beats_presented[c];
        push_sustained(c);
        wait (beats_presented[c] != presented);
        if (which == 0) repeat (k) @(posedge rx_clk[c]);
        else repeat (k) @(posedge core_clk);
        pulse_reset(which == 0 ? 2 + c : 0, 32.0);
        wait_core(60);
        repeat (2) push_sustained(c);
        wait_sent(500);
        wait_quiet(60, 2000);
        check(model.channels[c].queue.size() == 0,
              $sformatf("channel %0d lost the TLPs sent after a reset (%0d: capture, core) %0d cycles into a transfer",
                        c, which, k));
      end
    end

    // a register write crossing to the core, core reset in each cycle
    for (int k = 0; k < 6; k++) begin
      fork
        axi_write(REG_CTRL, 32'h0000_020E);
        begin
          wait_axi(k);
          pulse_reset(0, 32.0);
        end
      join
      ctrl_value = 32'h0000_020E;
      expect_register(REG_CTRL, 32'h0000_020E, "CTRL after a core reset during its write");
      wait_status(0, 0, 400);
      set_enables(4'hF);
      wait_status(0, 1, 100);
      push_sustained(0);
      wait_sent(500);
      wait_quiet(60, 2000);
      check(model.channels[0].queue.size() == 0, "channel 0 lost a TLP after a core reset during a register write");
    end

    // the same write, register reset in each cycle
    for (int k = 0; k < 6; k++) begin
      fork
        axi_write(REG_CTRL, 32'h0000_020E, 4'hF, 1);
        begin
          wait_axi(k);
          pulse_reset(1, 32.0);
        end
      join
      wait_axi(1);
      expect_register(REG_CTRL, 32'h0000_0200, "CTRL after a register reset during its write");
      set_ctrl(32'h0000_020F);
      push_sustained(0);
      wait_sent(500);
      wait_quiet(60, 2000);
      check(model.channels[0].queue.size() == 0, "channel 0 lost a TLP after a register reset during a write");
    end

    // counter reads crossing from the core, with each reset in each cycle
    for (int which = 0; which < 2; which++) begin
      for (int k = 0; k < 4; k++) begin
        fork
          axi_read(reg_counter(0, COUNT_TLPS), value, which == 1);
          begin
            wait_axi(k);
            pulse_reset(which == 0 ? 0 : 1, 32.0);
          end
        join
        wait_axi(1);
        expect_register(REG_ID, 32'h5443_5801, "ID after a reset during a counter read");
        if (which == 1) set_ctrl(32'h0000_020F);
      end
    end

    push_sustained(0);
    push_sustained(1);
    wait_sent(500);
    wait_quiet(60, 2000);
    finish_channels(1);
    for (int c = 0; c < 4; c++) check_counters(c, 0, -1);
    for (int c = 0; c < 4; c++) require(model.channels[c].delivered >= 20, $sformatf("channel %0d records", c));
  endtask

  // read and write of one register accepted together
  task automatic read_write_together(bit [11:0] address, bit [31:0] old_value, bit [31:0] new_value, int read_delay,
                                     int write_delay, output bit same_edge);
    int address_edge;
    int data_edge;
    int read_edge;
    int write_edge;
    bit have_data;
    bit have_response;
    bit [31:0] data;
    bit [31:0] expected;
    address_edge = -1;
    data_edge = -1;
    read_edge = -1;
    have_data = 0;
    have_response = 0;
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_araddr = address;
    s_axi_wdata = new_value;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1;
    s_axi_rready = 1;
    for (int t = 0; t < 60 && !(have_data && have_response); t++) begin
      if (t == write_delay) begin
        s_axi_awvalid = 1;
        s_axi_wvalid = 1;
      end
      if (t == read_delay) s_axi_arvalid = 1;
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready === 1 && address_edge < 0) address_edge = t;
      if (s_axi_wvalid && s_axi_wready === 1 && data_edge < 0) data_edge = t;
      if (s_axi_arvalid && s_axi_arready === 1 && read_edge < 0) read_edge = t;
      if (s_axi_rvalid === 1 && read_edge >= 0 && read_edge < t && !have_data) begin
        data = s_axi_rdata;
        have_data = 1;
      end
      if (s_axi_bvalid === 1 && address_edge >= 0 && data_edge >= 0 && !have_response) have_response = 1;
      @(negedge axi_clk);
      if (address_edge >= 0) s_axi_awvalid = 0;
      if (data_edge >= 0) s_axi_wvalid = 0;
      if (read_edge >= 0) s_axi_arvalid = 0;
    end
    if (!(have_data && have_response)) fail($sformatf("read and write of %03h together did not complete", address));
    write_edge = address_edge > data_edge ? address_edge : data_edge;
    expected = read_edge <= write_edge ? old_value : new_value;
    same_edge = read_edge == write_edge;
    registers_checked++;
    check(data == expected, $sformatf("read of %03h accepted at edge %0d with a write at edge %0d returns %08h, expected %08h",
                                      address, read_edge, write_edge, data, expected));
  endtask

  task automatic write_apart(bit [11:0] address, bit [31:0] data, bit address_first);
    bit address_done;
    bit data_done;
    bit response;
    address_done = 0;
    data_done = 0;
    response = 0;
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1;
    if (address_first) s_axi_awvalid = 1;
    else s_axi_wvalid = 1;
    for (int t = 0; t < 60 && !response; t++) begin
      if (t == 5) begin
        if (address_first) s_axi_wvalid = 1;
        else s_axi_awvalid = 1;
      end
      @(posedge axi_clk);
      if (s_axi_bvalid === 1) begin
        check(address_done && data_done, $sformatf("write to %03h answered before both its address and data", address));
        response = 1;
      end
      if (s_axi_awvalid && s_axi_awready === 1) address_done = 1;
      if (s_axi_wvalid && s_axi_wready === 1) data_done = 1;
      @(negedge axi_clk);
      if (address_done) s_axi_awvalid = 0;
      if (data_done) s_axi_wvalid = 0;
    end
    check(response, $sformatf("write to %03h with address and data apart got no response", address));
    registers_checked++;
  endtask

  // register block
  task automatic test_registers();
    bit [31:0] value;
    bit address_taken;
    bit data_taken;
    bit same_edge;
    int same_edges;
    bit [11:0] unmapped[8] = '{12'h00C, 12'h020, 12'h0FC, 12'h11C, 12'h13C, 12'h180, 12'h200, 12'hFFC};
    start_bench(64'h0000_000A_0000_0000);
    wait_core(100);

    // reset values
    expect_register(REG_ID, 32'h5443_5801, "ID");
    expect_register(REG_CTRL, 32'h0000_0200, "CTRL");
    expect_register(REG_STATUS, 32'h0, "STATUS");
    for (int c = 0; c < 4; c++) begin
      expect_register(reg_cut(c), 32'h0, "CUT");
      for (int k = 0; k < 7; k++) expect_register(reg_counter(c, k), 32'h0, "counter");
    end

    // fields, reserved bits and byte strobes
    axi_write(REG_CTRL, 32'hFFFF_FFF0);
    expect_register(REG_CTRL, 32'h0000_0700, "CTRL with every bit written");
    axi_write(REG_CTRL, 32'h0000_0000);
    expect_register(REG_CTRL, 32'h0000_0000, "CTRL cleared");
    axi_write(REG_CTRL, 32'h0000_0305, 4'b0001);
    expect_register(REG_CTRL, 32'h0000_0005, "CTRL byte 0 written");
    axi_write(REG_CTRL, 32'h0000_0600, 4'b0010);
    expect_register(REG_CTRL, 32'h0000_0605, "CTRL byte 1 written");
    axi_write(REG_CTRL, 32'hFFFF_FFFF, 4'b0000);
    expect_register(REG_CTRL, 32'h0000_0605, "CTRL with no strobe");
    axi_write(REG_CTRL, 32'hFFFF_FFFF, 4'b1100);
    expect_register(REG_CTRL, 32'h0000_0605, "CTRL with upper strobes");
    axi_write(REG_CTRL, 32'h0000_0200);
    for (int c = 0; c < 4; c++) begin
      axi_write(reg_cut(c), 32'h7);
      expect_register(reg_cut(c), 32'h4, "CUT written 7");
      axi_write(reg_cut(c), 32'h3);
      expect_register(reg_cut(c), 32'h3, "CUT written 3");
      axi_write(reg_cut(c), 32'hFFFF_FFF9);
      expect_register(reg_cut(c), 32'h1, "CUT written with reserved bits");
      axi_write(reg_cut(c), 32'h2, 4'b0000);
      expect_register(reg_cut(c), 32'h1, "CUT with no strobe");
      axi_write(reg_cut(c), 32'h5, 4'b0001);
      expect_register(reg_cut(c), 32'h4, "CUT written 5");
    end

    // address bits 1 and 0 are ignored
    for (int a = 1; a < 4; a++) expect_register(12'(a), 32'h5443_5801, "ID at an unaligned address");
    axi_write(12'h007, 32'h0000_020A);
    expect_register(REG_CTRL, 32'h0000_020A, "CTRL written at 007");
    axi_write(12'h006, 32'h0000_0200);
    expect_register(REG_CTRL, 32'h0000_0200, "CTRL written at 006");

    // read-only and unmapped addresses
    axi_write(REG_ID, 32'h0);
    axi_write(REG_STATUS, 32'hF);
    axi_write(reg_counter(1, 2), 32'h1234_5678);
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'h0, "unmapped address");
      axi_write(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0, "unmapped address after a write");
    end
    expect_register(REG_ID, 32'h5443_5801, "ID after writes");
    expect_register(REG_CTRL, 32'h0000_0200, "CTRL after unmapped writes");
    expect_register(REG_STATUS, 32'h0, "STATUS after writes");
    expect_register(reg_counter(1, 2), 32'h0, "counter after a write");
    for (int c = 0; c < 4; c++) expect_register(reg_cut(c), 32'h4, "CUT after unmapped writes");

    // response held by the master
    @(negedge axi_clk);
    s_axi_awaddr = reg_cut(2);
    s_axi_awvalid = 1;
    s_axi_wdata = 32'h2;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1;
    s_axi_bready = 0;
    repeat (12) begin
      @(posedge axi_clk);
      address_taken = s_axi_awvalid && s_axi_awready === 1;
      data_taken = s_axi_wvalid && s_axi_wready === 1;
      @(negedge axi_clk);
      if (address_taken) s_axi_awvalid = 0;
      if (data_taken) s_axi_wvalid = 0;
    end
    check(s_axi_bvalid === 1 && !s_axi_awvalid && !s_axi_wvalid, "write response not held while bready is low");
    s_axi_bready = 1;
    s_axi_araddr = reg_cut(2);
    s_axi_arvalid = 1;
    s_axi_rready = 0;
    repeat (6) begin
      @(posedge axi_clk);
      address_taken = s_axi_arvalid && s_axi_arready === 1;
      @(negedge axi_clk);
      if (address_taken) s_axi_arvalid = 0;
    end
    check(s_axi_rvalid === 1 && !s_axi_arvalid, "read data not offered");
    value = s_axi_rdata;
    repeat (4) begin
      @(posedge axi_clk);
      check(s_axi_rvalid === 1 && s_axi_rdata === value, "read data not held while rready is low");
    end
    check(value == 32'h2, $sformatf("CUT2 reads %08h under a held response", value));
    @(negedge axi_clk);
    s_axi_rready = 1;
    @(posedge axi_clk);

    // address and data of a write apart
    write_apart(reg_cut(3), 32'h1, 0);
    expect_register(reg_cut(3), 32'h1, "CUT3 written with data ahead of address");
    write_apart(reg_cut(3), 32'h3, 1);
    expect_register(reg_cut(3), 32'h3, "CUT3 written with address ahead of data");

    // a read and a write of one register together
    same_edges = 0;
    value = 32'h3;
    for (int r = 0; r < 3; r++) begin
      for (int w = 0; w < 3; w++) begin
        read_write_together(reg_cut(3), value, (value + 1) % 5, r, w, same_edge);
        value = (value + 1) % 5;
        same_edges += same_edge;
      end
    end
    require(same_edges >= 1, "a read and a write accepted at one edge");

    // clock gate status follows the enables
    for (int c = 0; c < 4; c++) begin
      axi_write(reg_cut(c), 32'h3);
      model.set_cut(c, 3, 0);
    end
    set_ctrl(32'h0000_0205);
    wait_status(0, 1, 100);
    wait_status(2, 1, 100);
    expect_register(REG_STATUS, 32'h5, "STATUS with channels 0 and 2 enabled");
    set_ctrl(32'h0000_020F);
    wait_core(20);
    for (int c = 0; c < 4; c++) begin
      repeat (20) push_random(c, 8);
      valid_percent[c] = 50;
      traffic_on[c] = 1;
    end
    wait_sent(2000);
    wait_quiet(60, 2000);
    finish_channels(0);
    for (int c = 0; c < 4; c++) begin
      check_counters(c, 1, 1);
      require(model.channels[c].matched >= 20, $sformatf("channel %0d records", c));
    end
    set_ctrl(32'h0000_0200);
    for (int c = 0; c < 4; c++) wait_status(c, 0, 400);
    require(registers_checked >= 100, "register reads");
  endtask

  // run control
  initial begin
    int watchdog_cycles;
    core_rst_n = 0;
    axi_rst_n = 0;
    for (int c = 0; c < 4; c++) begin
      rx_rst_n[c] = 0;
      rx_valid[c] = 0;
      rx_data[c] = 0;
      rx_flags[c] = 0;
      traffic_on[c] = 0;
      feed_on[c] = 0;
      valid_percent[c] = 100;
      idle_period[c] = 0;
      pattern[c] = PATTERN_SUSTAINED;
      enable_rises[c] = 0;
      last_random_length[c] = 0;
      for (int i = 0; i < 4; i++) last_random[c][i] = 0;
      beats_presented[c] = 0;
      rx_cycle[c] = 0;
      window_beats[c] = 0;
      serial[c] = 32'h100 * c;
      last_slot_kind[c] = 0;
    end
    rec_ready = 1;
    ts_value = 0;
    s_axi_awaddr = 0;
    s_axi_awvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    ctrl_value = 32'h0000_0200;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_pulse_period = 8;
    ready_midcycle = 0;
    ready_segment_left = 0;
    core_cycle = 0;
    words_taken = 0;
    hold_cycles = 0;
    ready_low_pulses = 0;
    registers_checked = 0;
    window_on = 0;
    token_count = 0;
    reset_edges = 0;
    previous_offer = 0;
    previous_ready = 0;
    previous_data = 0;
    midcycle_sampled = 0;
    ready_history[0] = 0;
    ready_history[1] = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    test_random = new(64'(seed) * 64'h1000_0001);
    ready_random = new(64'(seed) * 64'h2000_0003);
    for (int c = 0; c < 4; c++) lane_random[c] = new(64'(seed) * 64'h3000_0005 + 64'(c));
    model = new;
    for (int c = 0; c < 4; c++) begin
      decoders[c] = new(c, model.channels[c]);
      streams[c] = new;
    end
    bench_ready = 1;

    watchdog_cycles = test_name == "time_wrap" ? 60000 : 40000;
    fork
      begin
        wait_core(watchdog_cycles);
        fail($sformatf("%s: watchdog after %0d core cycles", test_name, watchdog_cycles));
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "random": test_random_traffic();
      "dictionary": test_dictionary();
      "overflow": test_overflow();
      "burst": test_burst();
      "latency": test_latency();
      "time_wrap": test_time_wrap();
      "capture": test_capture();
      "reset_alone": test_reset_alone();
      "reset_min": test_reset_min();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (bench_errors.size() != 0) fail(bench_errors[0]);
    $display("%s: %0d records checked, %0d words, %0d registers", test_name, total_matched(), words_taken,
             registers_checked);
    require(total_matched() > 0, "any record");
    $display("FIGURE cycles %0d", core_cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
