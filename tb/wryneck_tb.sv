`timescale 1ns/1ps
module wryneck_tb;
  import im2c_model_pkg::*;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_LOADING = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_UPDATES = 12'h010;
  localparam logic [11:0] ADDRESS_CAPTURE_STAMP = 12'h014;
  localparam logic [11:0] ADDRESS_SWAP_STAMP = 12'h018;
  localparam logic [11:0] ADDRESS_FIFO_STATUS = 12'h01C;
  localparam logic [11:0] ADDRESS_SWAP = 12'h020;
  localparam logic [11:0] ADDRESS_SHADOW = 12'h100;
  localparam logic [11:0] ADDRESS_ACTIVE = 12'h200;
  localparam logic [31:0] ID_BASE = 32'h494D_0100;
  localparam logic [31:0] LOADING_RESET = 32'h0001_0000;
  localparam logic [31:0] HELD_LOADING = 32'h0000_1000;  // held update of test=capture
  localparam logic [31:0] REFUSED_LOADING = 32'h0400_0000;
  localparam int UPDATE_LIMIT = 36000;
  localparam int CONTROL_FIRST_OKAY = 5;       // edges after ctl_rst_n rises
  localparam int STOP_LAST_OKAY = 2;           // edges after ctl_stop rises
  localparam int RESTART_FIRST_OKAY = 3;       // edges after ctl_stop falls
  localparam int VERDICT_OKAY = 0;
  localparam int VERDICT_EITHER = 1;
  localparam int VERDICT_ERROR = 2;
  localparam int SCAN_SAMPLES = 64;

  // PORTS
  logic rx_clk;
  logic tx_clk;
  logic hclk;
  logic scan_clk;
  logic [31:0] rx_tdata;
  logic rx_tvalid;
  wire rx_tready;
  wire [31:0] cor_tdata;
  wire cor_tvalid;
  logic cor_tready;
  logic [CARRIERS-1:0][31:0] car_tdata;
  logic [CARRIERS-1:0] car_tvalid;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  logic hresetn;
  logic ref_rst_n;
  logic cor_rst_n;
  logic est_rst_n;
  logic ctl_rst_n;
  logic ref_stop;
  logic cor_stop;
  logic est_stop;
  logic ctl_stop;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  assign hready = hreadyout;

  wryneck_im2c dut (
    .rx_clk(rx_clk),
    .tx_clk(tx_clk),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .rx_tdata(rx_tdata),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready),
    .cor_tdata(cor_tdata),
    .cor_tvalid(cor_tvalid),
    .cor_tready(cor_tready),
    .car0_tdata(car_tdata[0]),
    .car0_tvalid(car_tvalid[0]),
    .car1_tdata(car_tdata[1]),
    .car1_tvalid(car_tvalid[1]),
    .car2_tdata(car_tdata[2]),
    .car2_tvalid(car_tvalid[2]),
    .car3_tdata(car_tdata[3]),
    .car3_tvalid(car_tvalid[3]),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hresetn(hresetn),
    .ref_rst_n(ref_rst_n),
    .cor_rst_n(cor_rst_n),
    .est_rst_n(est_rst_n),
    .ctl_rst_n(ctl_rst_n),
    .ref_stop(ref_stop),
    .cor_stop(cor_stop),
    .est_stop(est_stop),
    .ctl_stop(ctl_stop),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name;
  int seed;
  real rx_period;
  int period_ps;
  int tx_phase_ps;
  longint limit_edges;
  reference_model model;
  domain_view control_view;
  far_reset_view estimator_view;
  far_reset_view correction_view;
  control_copies copies;

  // CLOCK STATE
  longint rx_count;
  longint tx_count;
  longint hclk_count;
  realtime rx_rise;
  realtime tx_rise;
  realtime hclk_rise;
  bit clocks_started;

  // STIMULUS STATE
  int rx_mode;                                 // 0 off, 1 continuous, 2 random
  int rx_valid_percent;
  int rx_pause;
  bit rx_fired;
  bit rx_correlated;
  int sink_mode;                               // 0 always ready, 1 random
  int sink_percent;
  int sink_stall;
  int carrier_mode [CARRIERS];                 // 0 off, 1 regular
  int carrier_skip [CARRIERS];
  longint carrier_origin [CARRIERS];
  bit carrier_twin;
  int carrier_amplitude;                       // full scale of most samples
  int peak_amplitude;                          // full scale of one sample in 64, and -32768 at 32767
  logic [15:0] recent_envelope [CARRIERS];
  int receive_gain [2][CARRIERS];
  int receive_dc [2];
  int receive_noise;                           // uniform noise of a correlated sample, each way
  bit bus_locked;
  bit check_regular_accepts;
  longint last_accept_edge;
  longint control_fall_edge;                   // last hclk edge before ctl_rst_n fell
  longint response_edge;                       // hclk edge that ended the last response
  bit data_phase_open;
  bit transfer_abandoned;                      // the last transfer met hresetn
  longint gated_control_edge;                  // hclk edge that saw the last control gated clock edge
  longint gated_edges_seen;
  command_crossing estimator_crossing;
  command_crossing correction_crossing;
  int update_worst;
  logic [31:0] contrast_loading;               // loading that a refused write would have given
  bit contrast_pending;
  int error_limit;
  bit scan_phase;                              // every domain on scan_clk, model idle
  bit scan_carriers;
  bit scan_beat;

  // CLOCKS
  // rx_clk and tx_clk share the period, and tx_clk is offset so that their rising edges
  // never coincide, as the crossing's cycle timing requires.
  task automatic run_rx_clock();
    int high_ps;
    high_ps = period_ps / 2;
    #(real'(period_ps - high_ps) / 1000.0);
    forever begin
      rx_count++;
      rx_rise = $realtime;
      rx_clk = 1;
      #(real'(high_ps) / 1000.0);
      rx_clk = 0;
      #(real'(period_ps - high_ps) / 1000.0);
    end
  endtask

  task automatic run_tx_clock();
    int high_ps;
    high_ps = period_ps / 2;
    #(real'(period_ps - high_ps + tx_phase_ps) / 1000.0);
    forever begin
      tx_count++;
      tx_rise = $realtime;
      tx_clk = 1;
      #(real'(high_ps) / 1000.0);
      tx_clk = 0;
      #(real'(period_ps - high_ps) / 1000.0);
    end
  endtask

  task automatic run_hclk();
    #3.137;
    forever begin
      hclk_count++;
      hclk_rise = $realtime;
      hclk = 1;
      #10.0;
      hclk = 0;
      #10.0;
    end
  endtask

  task automatic run_scan_clock();
    forever begin
      #20.0;
      scan_clk = 1;
      #20.0;
      scan_clk = 0;
    end
  endtask

  function automatic bit far_from(realtime moment, realtime rise, real period);
    real phase;
    phase = (moment - rise) - period * $floor((moment - rise) / period);
    return phase > 0.3 && phase < period - 0.3;
  endfunction

  function automatic bit quiet_at(realtime moment);
    real period;
    period = real'(period_ps) / 1000.0;
    return far_from(moment, rx_rise, period) && far_from(moment, tx_rise, period) &&
           far_from(moment, hclk_rise, 20.0);
  endfunction

  // Asynchronous pins change only away from every functional clock edge, so that the
  // model's edge counts after a change are exact.
  task automatic pin_slot();
    realtime moment;
    real period;
    period = real'(period_ps) / 1000.0;
    forever begin
      @(posedge rx_clk);
      for (int k = 2; k < 15; k++) begin
        moment = $realtime + k * period / 16.0;
        if (quiet_at(moment)) begin
          #(moment - $realtime);
          return;
        end
      end
    end
  endtask

  task automatic wait_rx(int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // MODEL AND MONITORS
  always @(posedge tx_clk) begin
    if (model != null && !scan_phase)
      model.tx_edge(ref_rst_n, ref_stop, car_tvalid, car_tdata);
  end

  always @(posedge rx_clk) begin
    if (model != null && !scan_phase) begin
      if (rx_count > 2 && $isunknown({rx_tready, cor_tvalid}))
        fail("rx_tready or cor_tvalid unknown");
      if (rx_count > 2 && cor_tvalid === 1'b1 && $isunknown(cor_tdata))
        fail("cor_tdata unknown while valid");
      rx_fired = rx_tvalid === 1'b1 && rx_tready === 1'b1;
      model.rx_edge(cor_rst_n, cor_stop, rx_tvalid, rx_tready === 1'b1, rx_tdata,
                    cor_tvalid === 1'b1, cor_tready, cor_tdata);
      if (model.accepted_now) begin
        if (check_regular_accepts && last_accept_edge > 0 && rx_count - last_accept_edge != 2)
          fail($sformatf("accept %0d cycles after the one before in a regular stream", rx_count - last_accept_edge));
        last_accept_edge = rx_count;
      end
    end
  end

  always @(posedge hclk) begin
    if (model != null && !scan_phase) begin
      control_view.look();
      estimator_view.hclk_edge(hclk_count, control_view.in_reset);
      correction_view.hclk_edge(hclk_count, control_view.in_reset);
      control_view.advance(ctl_rst_n, ctl_stop, 1'b1);
      if (hclk_count > 2) begin
        if ($isunknown({hreadyout, hresp}))
          fail("hreadyout or hresp unknown");
        if (hresetn === 1'b0 && !(hreadyout === 1'b1 && hresp === 1'b0))
          fail("bus outputs not idle during hresetn");
        if (hresetn === 1'b1 && !data_phase_open && hreadyout !== 1'b1)
          fail("hreadyout low outside a data phase");
      end
    end

    // A gated edge follows its free edge in the same time step, so it is counted one edge late.
    if (control_gated_edges != gated_edges_seen) begin
      gated_edges_seen = control_gated_edges;
      gated_control_edge = hclk_count - 1;
    end
  end

  always @(negedge hclk) begin
    if (model != null && !scan_phase) begin
      estimator_view.acknowledge_edge(hclk_count + 1, estimator_acknowledge_shown);
      correction_view.acknowledge_edge(hclk_count + 1, correction_acknowledge_shown);
    end
  end

  always @(posedge rx_clk) begin
    if (model != null && !scan_phase) begin
      estimator_view.domain_edge(est_rst_n === 1'b1);
      correction_view.domain_edge(cor_rst_n === 1'b1);
    end
  end

  // The request synchronizers are read after the rx_clk edge that moves them.
  always @(negedge rx_clk) begin
    if (model != null && !scan_phase) begin
      estimator_crossing.destination_edge(rx_count, estimator_request_shown === 1'b1);
      correction_crossing.destination_edge(rx_count, correction_request_shown === 1'b1);
    end
  end

  always @(negedge ref_rst_n) begin
    if (model != null && !scan_phase)
      model.reference_reset_fall();
  end

  always @(negedge cor_rst_n) begin
    if (model != null && !scan_phase) begin
      model.correction_reset_fall(est_rst_n === 1'b1);
      correction_view.pin_fall();
    end
  end

  always @(negedge est_rst_n) begin
    if (model != null && !scan_phase) begin
      model.estimator_reset_fall();
      estimator_crossing.destination_reset();
      estimator_view.pin_fall();
    end
  end

  always @(posedge est_rst_n) begin
    if (model != null && !scan_phase)
      copies.resend();
  end

  always @(negedge cor_rst_n) begin
    if (model != null && !scan_phase)
      correction_crossing.destination_reset();
  end

  always @(negedge ctl_rst_n) begin
    control_fall_edge = hclk_count;
    if (control_view != null && !scan_phase) begin
      control_view.hold_reset();
      estimator_view.control_reset();
      correction_view.control_reset();
      copies.reset(LOADING_RESET);
    end
  end

  // CARRIER SOURCES
  function automatic logic [31:0] carrier_sample();
    int amplitude;
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    amplitude = ($urandom_range(0, 63) == 0) ? peak_amplitude : carrier_amplitude;
    in_phase = 16'($signed($urandom_range(0, 2 * amplitude)) - amplitude);
    quadrature = 16'($signed($urandom_range(0, 2 * amplitude)) - amplitude);
    if ($urandom_range(0, 255) == 0 && peak_amplitude >= 32767)
      in_phase = 16'h8000;
    return {quadrature, in_phase};
  endfunction

  always @(negedge tx_clk) begin
    longint next_edge;
    logic [31:0] data;
    bit valid;
    next_edge = tx_count + 1;
    for (int c = 0; c < CARRIERS && !scan_phase; c++) begin
      valid = 0;
      if (carrier_mode[c] == 1 && next_edge >= carrier_origin[c] && (next_edge - carrier_origin[c]) % 2 == 0) begin
        if (carrier_skip[c] > 0) begin
          carrier_skip[c]--;
          if (model.carriers[0].trace)
            $display("trace carrier %0d skips a sample at rx edge %0d", c, rx_count);
        end
        else
          valid = 1;
      end
      data = carrier_sample();
      if (c == 3 && carrier_twin) begin
        data = car_tdata[2];
        valid = car_tvalid[2];
      end
      car_tvalid[c] = valid;
      car_tdata[c] = data;
      if (valid)
        recent_envelope[c] = envelope(data);
    end
  end

  // Carriers of the scan clock phase, one sample every second scan_clk edge
  always @(negedge scan_clk) begin
    if (scan_phase) begin
      scan_beat = !scan_beat;
      for (int c = 0; c < CARRIERS; c++) begin
        car_tvalid[c] = scan_carriers && scan_beat;
        car_tdata[c] = carrier_sample();
      end
    end
  end

  // RECEIVE SOURCE AND CORRECTED-OUT SINK
  function automatic logic [31:0] receive_sample();
    longint rail [2];
    logic [15:0] bits [2];
    for (int r = 0; r < 2; r++) begin
      if (rx_correlated) begin
        rail[r] = receive_dc[r] + longint'($urandom_range(0, 2 * receive_noise)) - receive_noise;
        for (int c = 0; c < CARRIERS; c++)
          rail[r] += (longint'(receive_gain[r][c]) * longint'(recent_envelope[c])) >>> 16;
      end else begin
        rail[r] = longint'($urandom_range(0, 16000)) - 8000;
        if ($urandom_range(0, 63) == 0)
          rail[r] = -32768;
        if ($urandom_range(0, 63) == 0)
          rail[r] = 32767;
      end
      bits[r] = sat16(rail[r]);
    end
    return {bits[1], bits[0]};
  endfunction

  always @(negedge rx_clk) begin
    if (clocks_started && !scan_phase && (rx_tvalid !== 1'b1 || rx_fired)) begin
      if (rx_pause > 0) begin
        rx_pause--;
        rx_tvalid = 0;
      end else if (rx_mode == 1)
        rx_tvalid = 1;
      else if (rx_mode == 2)
        rx_tvalid = $urandom_range(0, 99) < rx_valid_percent;
      else
        rx_tvalid = 0;
      rx_tdata = receive_sample();
      rx_fired = 0;
    end
    if (clocks_started && !scan_phase) begin
      if (sink_stall > 0) begin
        sink_stall--;
        cor_tready = 0;
      end else if (sink_mode == 0)
        cor_tready = 1;
      else
        cor_tready = $urandom_range(0, 99) < sink_percent;
    end
  end

  // AHB-LITE MASTER
  task automatic bus_acquire();
    while (bus_locked)
      @(posedge hclk);
    bus_locked = 1;
  endtask

  task automatic bus_release();
    bus_locked = 0;
  endtask

  // One single transfer. The address phase is driven from the next falling hclk edge. A
  // transfer that meets hresetn low at an edge is abandoned, as the master is reset too.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error,
                              output longint address_edge);
    int waits;
    transfer_abandoned = 0;
    @(negedge hclk);
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        transfer_abandoned = 1;
        break;
      end
      if (hreadyout === 1'b1)
        break;
      waits++;
      if (waits > 5000) begin
        fail("hreadyout low before an address phase");
        break;
      end
    end
    address_edge = hclk_count;
    response_edge = hclk_count;
    #1;
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    error = 0;
    read_data = 0;
    if (transfer_abandoned)
      return;
    hwdata = data;
    data_phase_open = 1;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        transfer_abandoned = 1;
        break;
      end
      if (hresp === 1'b1 && hreadyout === 1'b0) begin
        @(posedge hclk);
        if (hresetn !== 1'b1) begin
          transfer_abandoned = 1;
          break;
        end
        if (!(hresp === 1'b1 && hreadyout === 1'b1))
          fail($sformatf("ERROR response to %h not completed in its second cycle", address));
        error = 1;
        break;
      end
      if (hreadyout === 1'b1) begin
        if (hresp !== 1'b0)
          fail($sformatf("hresp high in the only cycle of a response to %h", address));
        read_data = hrdata;
        if (!write && $isunknown(hrdata))
          fail($sformatf("hrdata unknown in the response to a read of %h", address));
        break;
      end
      waits++;
      if (waits > 5000) begin
        fail($sformatf("transfer to %h stalled", address));
        break;
      end
    end
    response_edge = hclk_count;
    #1;
    data_phase_open = 0;
    hwdata = 0;

    // A write that completed before any control reset fell in it is in the copies.
    if (write && !error && !transfer_abandoned && control_fall_edge < address_edge &&
        (address == ADDRESS_CTRL || address == ADDRESS_LOADING))
      copies.write_okay(address == ADDRESS_CTRL, data);
  endtask

  task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    longint address_edge;
    bus_acquire();
    ahb_transfer(write, address, data, 3'd2, read_data, error, address_edge);
    bus_release();
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bus_access(1, address, data, unused, error);
    if (error)
      fail($sformatf("write of %h to %h got ERROR", data, address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bus_access(0, address, 0, data, error);
    if (error)
      fail($sformatf("read of %h got ERROR", address));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s at %h reads %h, expected %h", what, address, data, expected));
  endtask

  // BUILD SIZE
  function automatic logic [31:0] id_value();
    return ID_BASE + 32'(tap_count);
  endfunction

  task automatic learn_taps();
    logic [31:0] data;
    reg_read(ADDRESS_ID, data);
    if (data[31:8] !== ID_BASE[31:8] || data[7:0] < 8'd2 || data[7:0] > 8'(MAX_TAPS))
      fail($sformatf("ID reads %h", data));
    else
      set_tap_count(int'(data[7:0]));
  endtask

  // COEFFICIENT SETS
  function automatic logic [31:0] extend(logic [15:0] value);
    return {{16{value[15]}}, value};
  endfunction

  function automatic coef_set_t random_set(int im2_range, int dc_range);
    coef_set_t set;
    set = '0;
    for (int i = 0; i < 2 * regressor_count; i++)
      set[i] = 16'($signed($urandom_range(0, 2 * im2_range)) - im2_range);
    for (int r = 0; r < 2; r++)
      set[2 * regressor_count + r] = 16'($signed($urandom_range(0, 2 * dc_range)) - dc_range);
    return set;
  endfunction

  // A set that differs from the given one in every value
  function automatic coef_set_t other_set(coef_set_t base);
    coef_set_t set;
    set = random_set(2500, 1500);
    for (int i = 0; i < set_size; i++)
      if (set[i] == base[i])
        set[i] = base[i] + 16'd1;
    return set;
  endfunction

  task automatic write_shadow(coef_set_t set);
    for (int i = 0; i < set_size; i++)
      reg_write(ADDRESS_SHADOW + 12'(4 * i), extend(set[i]));
    model.shadow_set = set;
  endtask

  task automatic load_set(coef_set_t set);
    write_shadow(set);
    reg_write(ADDRESS_SWAP, 32'h1);
    model.shadow_complete = 1;
    model.begin_pending(set);
  endtask

  task automatic read_active(output coef_set_t set);
    logic [31:0] data;
    set = '0;
    for (int i = 0; i < set_size; i++) begin
      reg_read(ADDRESS_ACTIVE + 12'(4 * i), data);
      if (data !== extend(data[15:0]))
        fail($sformatf("ACTIVE[%0d] reads %h, not sign-extended", i, data));
      set[i] = data[15:0];
    end
  endtask

  // Reads the active set until it is the pending set or the current one, and resolves the
  // scoreboard. With may_stay set, the current set is a valid final outcome.
  task automatic settle_set(int timeout_cycles, bit may_stay);
    coef_set_t set;
    logic [31:0] stamp;
    longint deadline;
    int mixed;
    deadline = rx_count + timeout_cycles;
    mixed = 0;
    forever begin
      read_active(set);
      if (model.has_pending && set == model.pending_set) begin
        reg_read(ADDRESS_SWAP_STAMP, stamp);
        model.resolve_swap(longint'(stamp));
        return;
      end
      if (set == model.active_set()) begin
        mixed = 0;
        if (!model.has_pending)
          return;
        if (may_stay && rx_count >= deadline) begin
          model.resolve_none();
          return;
        end
      end else begin
        mixed++;
        if (mixed >= 2) begin
          fail("ACTIVE holds a set that is neither the old nor the new one");
          for (int i = 0; i < set_size; i++)
            if (set[i] != model.active_set()[i] && !(model.has_pending && set[i] == model.pending_set[i]))
              $display("  ACTIVE[%0d] = %h, old %h, new %h", i, set[i], model.active_set()[i], model.pending_set[i]);
          model.resolve_none();
          return;
        end
      end
      if (rx_count >= deadline && !may_stay) begin
        fail("the new coefficient set was never installed");
        model.resolve_none();
        return;
      end
      wait_rx(40);
    end
  endtask

  // ESTIMATOR RESULTS
  task automatic check_solution(solution expected, int update_number);
    logic [31:0] data;
    string what;
    string length;
    what = $sformatf("update %0d", update_number);
    for (int i = 0; i < set_size; i++) begin
      reg_read(ADDRESS_SHADOW + 12'(4 * i), data);
      if (data !== extend(expected.values[i]))
        fail($sformatf("%s: SHADOW[%0d] reads %h, model %h", what, i, data, extend(expected.values[i])));
    end
    reg_read(ADDRESS_STATUS, data);
    if (data[27:16] !== expected.pivot)
      fail($sformatf("%s: STATUS.PIVOT %h, model %h", what, data[27:16], expected.pivot));
    if (data[2] !== expected.saturated)
      fail($sformatf("%s: STATUS.SAT %0b, model %0b", what, data[2], expected.saturated));

    // The solver's start is not seen at the ports, so the length is checked only where the
    // probes are bound.
    if (!probes_bound) begin
      length = "not probed";
    end else if (!solution_length.exists(update_number)) begin
      length = "not seen";
      fail($sformatf("%s: no solution length probed", what));
    end else begin
      length = $sformatf("%0d cycles", solution_length[update_number]);
      if (solution_length[update_number] != expected.cycles)
        fail($sformatf("%s: solution took %0d cycles, model %0d", what, solution_length[update_number],
                       expected.cycles));
    end
    $display("%s: block %0d, shift %0d, pivot %h, sat %0b, c[0][0] %0d, dc %0d %0d, solution %s", what,
             expected.stamp, expected.shift, expected.pivot, expected.saturated, $signed(expected.values[0]),
             $signed(expected.values[2 * regressor_count]), $signed(expected.values[2 * regressor_count + 1]),
             length);
  endtask

  // Follows captures, solutions and swaps of running updates until enough swaps are seen.
  task automatic watch_updates(int swaps_wanted, longint edge_limit, logic [31:0] loading);
    logic [31:0] value;
    logic [31:0] updates_seen;
    logic [31:0] capture_seen;
    logic [31:0] swap_seen;
    logic [31:0] swap_value;
    solution predictions [$];
    solution result;
    solution contrast;
    capture_block block;
    longint last_edge;
    longint swap_edge;
    int swaps;
    int update_cycles;
    reg_read(ADDRESS_UPDATES, updates_seen);
    reg_read(ADDRESS_SWAP_STAMP, swap_seen);
    capture_seen = 0;
    swaps = 0;
    while (swaps < swaps_wanted) begin
      if (rx_count > edge_limit) begin
        fail($sformatf("%0d of %0d updates finished in time", swaps, swaps_wanted));
        return;
      end
      wait_rx(200);
      reg_read(ADDRESS_CAPTURE_STAMP, value);
      if (value != capture_seen && value != 0) begin
        capture_seen = value;
        block = model.capture_at(longint'(value));
        if (block != null) begin
          result = estimate(block, loading);
          if (contrast_pending) begin
            contrast = estimate(block, contrast_loading);
            $display("capture: block %0d solved with loading %h gives c[0][0] %0d, with %h it would give %0d%s",
                     value, loading, $signed(result.values[0]), contrast_loading, $signed(contrast.values[0]),
                     contrast.values == result.values ? ", the same set" : "");
            contrast_pending = 0;
          end
          predictions.push_back(result);
          if (!model.has_pending)
            model.begin_pending(result.values);
        end
      end
      // SWAP_STAMP is read first, so that a solution is always checked before its swap.
      reg_read(ADDRESS_SWAP_STAMP, swap_value);
      reg_read(ADDRESS_UPDATES, value);
      if (value[15:0] != updates_seen[15:0]) begin
        if (value[15:0] != updates_seen[15:0] + 16'd1)
          fail($sformatf("UPDATES went from %0d to %0d between two reads", updates_seen[15:0], value[15:0]));
        updates_seen = value;
        if (predictions.size() == 0) begin
          fail("UPDATES rose with no complete capture seen");
        end else begin
          check_solution(predictions[0], int'(value[15:0]));
          model.shadow_set = predictions[0].values;
          model.shadow_complete = 1;
        end
      end
      value = swap_value;
      if (value != swap_seen) begin
        swap_seen = value;
        if (predictions.size() == 0) begin
          fail("SWAP_STAMP moved with no solution predicted");
        end else begin
          result = predictions.pop_front();
          while (model.next_index <= longint'(value))
            @(posedge rx_clk);
          wait_rx(LATENCY + 2);
          model.resolve_swap(longint'(value));
          last_edge = model.edge_of(result.stamp + BLOCK_SAMPLES - 1);
          swap_edge = model.edge_of(longint'(value));
          update_cycles = int'(swap_edge - last_edge);
          $display("swap at sample %0d: block %0d, update %0d cycles", value, result.stamp, update_cycles);
          if (last_edge < 0 || swap_edge < 0)
            fail("swap or capture outside the samples the model holds");
          else if (update_cycles > UPDATE_LIMIT)
            fail($sformatf("update took %0d cycles", update_cycles));
          if (update_cycles > update_worst)
            update_worst = update_cycles;
          swaps++;
          if (predictions.size() > 0)
            model.begin_pending(predictions[0].values);
        end
      end
    end
  endtask

  // RESETS AND STOPS
  task automatic hold_reset_minimum(int rx_edges, int tx_edges, int hclk_edges);
    longint rx_start;
    longint tx_start;
    longint hclk_start;
    rx_start = rx_count;
    tx_start = tx_count;
    hclk_start = hclk_count;
    while (rx_count - rx_start < rx_edges || tx_count - tx_start < tx_edges || hclk_count - hclk_start < hclk_edges)
      #0.5;
  endtask

  // Asserts one reset pin for its minimum length (0 ref, 1 cor, 2 est, 3 ctl, 4 bus).
  task automatic pulse_reset(int which, int extra_cycles);
    pin_slot();
    if (model.carriers[0].trace)
      $display("trace reset %0d from rx edge %0d", which, rx_count);
    case (which)
      0: ref_rst_n = 0;
      1: cor_rst_n = 0;
      2: est_rst_n = 0;
      3: ctl_rst_n = 0;
      default: hresetn = 0;
    endcase
    case (which)
      0, 1: hold_reset_minimum(16 + extra_cycles, 16 + extra_cycles, 0);
      2: hold_reset_minimum(16 + extra_cycles, 0, 8);
      3: hold_reset_minimum(0, 0, 8 + extra_cycles);
      default: hold_reset_minimum(0, 0, 4 + extra_cycles);
    endcase
    pin_slot();
    case (which)
      0: ref_rst_n = 1;
      1: cor_rst_n = 1;
      2: est_rst_n = 1;
      3: ctl_rst_n = 1;
      default: hresetn = 1;
    endcase
  endtask

  // Holds hresetn low for its minimum length and releases it at a given time after an hclk edge.
  task automatic pulse_bus_reset(int extra_cycles, int release_ps);
    pin_slot();
    hresetn = 0;
    hold_reset_minimum(0, 0, 4 + extra_cycles);
    @(posedge hclk);
    #(real'(release_ps) / 1000.0);
    hresetn = 1;
  endtask

  // Response owed to a transfer against a control reset whose pin fell between hclk edges
  // fall_edge and fall_edge + 1. A transfer still waiting at the fall may get either.
  function automatic int control_reset_verdict(longint fall_edge, longint address_edge, longint done_edge);
    if (address_edge > fall_edge)
      return VERDICT_ERROR;
    if (done_edge <= fall_edge)
      return VERDICT_OKAY;
    return VERDICT_EITHER;
  endfunction

  task automatic pulse_all_resets();
    pin_slot();
    ref_rst_n = 0;
    cor_rst_n = 0;
    est_rst_n = 0;
    ctl_rst_n = 0;
    hresetn = 0;
    hold_reset_minimum(16, 16, 8);
    pin_slot();
    ref_rst_n = 1;
    cor_rst_n = 1;
    est_rst_n = 1;
    ctl_rst_n = 1;
    hresetn = 1;
  endtask

  // Stops the correction domain until its gate has closed, then restarts it.
  task automatic correction_stop(int closed_cycles);
    longint deadline;
    pin_slot();
    if (model.carriers[0].trace)
      $display("trace cor_stop from rx edge %0d", rx_count);
    cor_stop = 1;
    deadline = rx_count + 3000;
    while (model.correction.running && rx_count < deadline)
      @(posedge rx_clk);
    if (model.correction.running)
      fail("correction domain never reached its stop");
    wait_rx(closed_cycles);
    pin_slot();
    cor_stop = 0;
    wait_rx(4);
  endtask

  task automatic reference_stop(int cycles);
    pin_slot();
    if (model.carriers[0].trace)
      $display("trace ref_stop for %0d cycles from rx edge %0d", cycles, rx_count);
    ref_stop = 1;
    wait_rx(cycles);
    pin_slot();
    ref_stop = 0;
  endtask

  task automatic check_fifo_status(string what);
    logic [31:0] data;
    logic [11:0] expected;
    reg_read(ADDRESS_FIFO_STATUS, data);
    expected = model.fifo_status();
    if (data[11:0] !== expected)
      fail($sformatf("%s: FIFO_STATUS %h, model %h", what, data[11:0], expected));
    reg_write(ADDRESS_FIFO_STATUS, 32'h0000_0FF0);
    model.clear_sticky(12'hFF0);
  endtask

  // POWER-UP
  task automatic power_up(int extra_cycles);
    hold_reset_minimum(16 + extra_cycles, 16 + extra_cycles, 8 + extra_cycles);
    pin_slot();
    hresetn = 1;
    ctl_rst_n = 1;
    pin_slot();
    est_rst_n = 1;
    ref_rst_n = 1;
    cor_rst_n = 1;
    wait_rx(8);
  endtask

  task automatic start_carriers();
    for (int c = 0; c < CARRIERS; c++) begin
      carrier_origin[c] = tx_count + 4 + $urandom_range(0, 1);
      carrier_mode[c] = 1;
    end
  endtask

  task automatic set_receive_correlation();
    for (int r = 0; r < 2; r++) begin
      receive_dc[r] = int'($urandom_range(0, 2000)) - 1000;
      for (int c = 0; c < CARRIERS; c++)
        receive_gain[r][c] = int'($urandom_range(0, 12000)) - 6000;
    end
    rx_correlated = 1;
  endtask

  // SCAN CLOCK PHASE
  // With test_mode high and scan_en low every domain runs on scan_clk and each reset pin acts
  // directly. The bench then drives every port on the falling scan_clk edge and samples just
  // after it, while the model stands by.
  task automatic scan_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                               output logic [31:0] read_data);
    int waits;
    @(negedge scan_clk);
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < 200) begin
      @(negedge scan_clk);
      waits++;
    end

    // Data phase, from the falling edge after the address phase
    @(negedge scan_clk);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = data;
    while (hreadyout !== 1'b1 && hresp !== 1'b1 && waits < 200) begin
      @(negedge scan_clk);
      waits++;
    end
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("transfer to %h on scan_clk: hreadyout %b hresp %b", address, hreadyout, hresp));
    read_data = hrdata;
    @(posedge scan_clk);
  endtask

  task automatic scan_clock_phase();
    coef_set_t set;
    logic [31:0] data;
    logic [31:0] sent [$];
    logic [31:0] expected;
    int accepted;
    int checked;
    bit taken;
    bit installed;

    // Enter with every reset held
    scan_phase = 1;
    hold_reset_minimum(16, 16, 8);
    @(negedge scan_clk);
    test_mode = 1;
    repeat (8) @(negedge scan_clk);
    hresetn = 1;
    ctl_rst_n = 1;
    est_rst_n = 1;
    ref_rst_n = 1;
    cor_rst_n = 1;
    repeat (4) @(negedge scan_clk);

    scan_transfer(0, ADDRESS_ID, 0, data);
    if (data[31:8] !== ID_BASE[31:8] || data[7:0] < 8'd2 || data[7:0] > 8'(MAX_TAPS)) begin
      fail($sformatf("ID reads %h on scan_clk", data));
      finish_run();
    end
    set_tap_count(int'(data[7:0]));
    scan_carriers = 1;

    // DC-only set, so that the corrected samples do not depend on the crossing timing
    set = random_set(0, 1500);
    for (int i = 0; i < set_size; i++)
      scan_transfer(1, ADDRESS_SHADOW + 12'(4 * i), extend(set[i]), data);
    scan_transfer(1, ADDRESS_SWAP, 32'h1, data);
    installed = 0;
    for (int poll = 0; poll < 20 && !installed; poll++) begin
      scan_transfer(0, ADDRESS_ACTIVE + 12'(8 * regressor_count), 0, data);
      installed = data === extend(set[2 * regressor_count]);
      scan_transfer(0, ADDRESS_ACTIVE + 12'(8 * regressor_count + 4), 0, data);
      installed = installed && data === extend(set[2 * regressor_count + 1]);
    end
    if (!installed)
      fail("DC terms not installed on scan_clk");

    // Receive stream with a random source and sink
    accepted = 0;
    checked = 0;
    taken = 0;
    rx_tvalid = 0;
    for (int cycle = 0; cycle < 20 * SCAN_SAMPLES && checked < SCAN_SAMPLES; cycle++) begin
      @(negedge scan_clk);
      if (taken || rx_tvalid !== 1'b1) begin
        rx_tvalid = accepted < SCAN_SAMPLES && $urandom_range(0, 3) != 0;
        rx_tdata = receive_sample();
      end
      cor_tready = $urandom_range(0, 3) != 0;
      #1;
      taken = rx_tvalid === 1'b1 && rx_tready === 1'b1;
      if (taken) begin
        sent.push_back(rx_tdata);
        accepted++;
      end
      if (cor_tvalid === 1'b1 && cor_tready === 1'b1) begin
        if (sent.size() == 0) begin
          fail($sformatf("corrected sample %h on scan_clk with no receive sample outstanding", cor_tdata));
        end else begin
          expected = correct_sample(sent.pop_front(), '0, set);
          if (cor_tdata !== expected)
            fail($sformatf("sample %0d on scan_clk: got %h expected %h", checked, cor_tdata, expected));
          checked++;
        end
      end
    end
    if (checked < SCAN_SAMPLES)
      fail($sformatf("%0d of %0d samples corrected on scan_clk (%0d accepted)", checked, SCAN_SAMPLES, accepted));

    // Reference domain and estimator state
    scan_transfer(0, ADDRESS_FIFO_STATUS, 0, data);
    if (data[3:0] !== 4'hF)
      fail($sformatf("FIFO_STATUS %h on scan_clk: a carrier is not primed", data));
    scan_transfer(0, ADDRESS_STATUS, 0, data);
    if (data[1:0] !== 2'b10)
      fail($sformatf("STATUS %h on scan_clk after a manual swap", data));

    // Leave with every reset held
    scan_carriers = 0;
    rx_tvalid = 0;
    cor_tready = 0;
    repeat (8) @(negedge scan_clk);
    ref_rst_n = 0;
    cor_rst_n = 0;
    est_rst_n = 0;
    ctl_rst_n = 0;
    hresetn = 0;
    repeat (4) @(negedge scan_clk);
    test_mode = 0;
    car_tvalid = '0;
    model.shadow_set = set;
    scan_phase = 0;
    $display("scan clock phase: %0d samples corrected, dc %0d %0d", checked,
             $signed(set[2 * regressor_count]), $signed(set[2 * regressor_count + 1]));
  endtask

  // The shadow values written on scan_clk survive the resets that leave the phase.
  task automatic test_scan_clock();
    for (int i = 0; i < set_size; i++)
      expect_read(ADDRESS_SHADOW + 12'(4 * i), extend(model.shadow_set[i]), "SHADOW after the scan clock phase");
    start_carriers();
    rx_mode = 1;
    sink_mode = 1;
    sink_percent = 90;
    wait_rx(200);
    load_set(random_set(2500, 1500));
    settle_set(2000, 0);
    wait_rx(600);
    check_fifo_status("after the scan clock phase");
  endtask

  // TESTS
  task automatic test_workload();
    logic [31:0] data;
    real cycles_per_sample;
    int low;
    int high;
    int held;
    start_carriers();
    set_receive_correlation();
    rx_mode = 1;
    sink_mode = 0;
    wait_rx(300);
    expect_read(ADDRESS_ID, id_value(), "ID");
    reg_write(ADDRESS_CTRL, 32'h1);
    expect_read(ADDRESS_CTRL, 32'h1, "CTRL with AUTO");
    model.cadence_from_edge = rx_count + 50;
    $display("FIGURE workload_start_ns %0.3f", $realtime);
    watch_updates(2, rx_count + 2 * 38000 + 4000, LOADING_RESET);
    $display("FIGURE workload_end_ns %0.3f", $realtime);
    wait_rx(100);
    cycles_per_sample = real'(model.cadence_last_edge - model.cadence_first_edge) / real'(model.cadence_count - 1);
    $display("FIGURE cycles_per_sample %0.3f", cycles_per_sample);
    $display("FIGURE latency_cycles %0d", model.latency_worst);
    $display("FIGURE update_cycles %0d", update_worst);
    if (cycles_per_sample > 2.0)
      fail($sformatf("%0.3f receive cycles per sample", cycles_per_sample));
    if (model.latency_worst > 11)
      fail($sformatf("latency %0d cycles", model.latency_worst));
  endtask

  task automatic stop_reference_randomly(int events, longint span);
    for (int k = 0; k < events; k++) begin
      wait_rx(int'($urandom_range(20, int'(2 * span / events - 40))));
      reference_stop(($urandom_range(0, 2) == 0) ? int'($urandom_range(150, 400)) : int'($urandom_range(2, 30)));
    end
  endtask

  task automatic stop_correction_randomly(int events, longint span);
    for (int k = 0; k < events; k++) begin
      wait_rx(int'($urandom_range(20, int'(2 * span / events - 60))));
      correction_stop(($urandom_range(0, 2) == 0) ? int'($urandom_range(100, 300)) : int'($urandom_range(1, 12)));
    end
  endtask

  task automatic stop_estimator_randomly(int events, longint span);
    for (int k = 0; k < events; k++) begin
      wait_rx(int'($urandom_range(20, int'(2 * span / events - 40))));
      pin_slot();
      est_stop = 1;
      wait_rx(int'($urandom_range(5, 400)));
      pin_slot();
      est_stop = 0;
    end
  endtask

  // The bus is held, so the only transfers are the ones the test makes.
  task automatic stop_control_randomly(int events, longint span);
    logic [31:0] data;
    bit error;
    longint address_edge;
    longint fall_edge;
    for (int k = 0; k < events; k++) begin
      wait_rx(int'($urandom_range(20, int'(2 * span / events - 80))));
      bus_acquire();
      pin_slot();
      ctl_stop = 1;
      wait_hclk(6);
      ahb_transfer(0, ADDRESS_ID, 0, 3'd2, data, error, address_edge);
      if (!error)
        fail("read of a stopped control domain completed");
      wait_hclk(int'($urandom_range(1, 40)));
      pin_slot();
      ctl_stop = 0;
      fall_edge = hclk_count;
      while (hclk_count < fall_edge + 3)
        @(posedge hclk);
      ahb_transfer(0, ADDRESS_ID, 0, 3'd2, data, error, address_edge);
      if (error || data !== id_value())
        fail($sformatf("first read after a control restart: error %0b data %h", error, data));
      bus_release();
    end
  endtask

  task automatic test_stops(int events);
    longint span;
    span = 50000;
    start_carriers();
    rx_mode = 2;
    rx_valid_percent = 90;
    sink_mode = 1;
    sink_percent = 90;
    wait_rx(200);
    load_set(random_set(2500, 1500));
    settle_set(2000, 0);
    fork
      stop_reference_randomly(events * 3 / 10, span);
      stop_correction_randomly(events * 3 / 10, span);
      stop_estimator_randomly(events * 2 / 10, span);
      stop_control_randomly(events * 2 / 10, span);
      begin
        wait_rx(int'(span / 2));
        load_set(other_set(model.active_set()));
        settle_set(6000, 0);
      end
    join
    wait_rx(300);
    settle_set(1000, 0);
    check_fifo_status("after the stops");

    // Restarts under a continuous stream, and resets during a stop
    restart_series();
    stop_reset_trials();
  endtask

  // Each reset alone in mid-traffic, then an access in the first cycle after it ends. For the
  // estimator and the correction domain that access is decided on the edge after L, and for
  // the estimator a write follows it.
  task automatic single_reset(int which);
    logic [31:0] data;
    bit error;
    longint address_edge;
    longint rise_edge;
    longint first_edge;
    if (which == 1 || which == 2)
      for (int kind = which == 2 ? 0 : 2; kind < (which == 2 ? 2 : 3); kind++)
        release_trial(kind, 1);
    case (which)
      0: begin
        pulse_reset(0, int'($urandom_range(0, 5)));
        carrier_origin[0] = tx_count + 3;
        wait_rx(200);
      end
      1: begin
        pulse_reset(1, int'($urandom_range(0, 5)));
        wait_rx(200);
        settle_set(3000, 0);
      end
      2: begin
        wait_rx(100);
        for (int i = 0; i < set_size; i++)
          expect_read(ADDRESS_SHADOW + 12'(4 * i), extend(model.shadow_set[i]), "SHADOW after estimator reset");
        expect_read(ADDRESS_STATUS, 32'h0, "STATUS after estimator reset");
      end
      3, 4: begin
        bus_acquire();
        if (which == 3) begin
          pulse_reset(3, int'($urandom_range(0, 3)));
          rise_edge = hclk_count;
          first_edge = rise_edge + CONTROL_FIRST_OKAY;
        end else begin
          pulse_bus_reset(int'($urandom_range(0, 3)), int'($urandom_range(500, 9000)));
          rise_edge = hclk_count;
          first_edge = rise_edge + 1;
        end
        while (hclk_count < first_edge - 1)
          @(posedge hclk);
        ahb_transfer(which == 3, ADDRESS_LOADING, 32'h0000_0123, 3'd2, data, error, address_edge);
        if (address_edge != first_edge)
          fail($sformatf("first transfer after reset placed at edge %0d, not %0d", address_edge - rise_edge,
                         first_edge - rise_edge));
        if (error)
          fail($sformatf("first transfer after reset %0d got ERROR", which));
        if (which == 4 && data !== LOADING_RESET)
          fail($sformatf("first read after bus reset: %h", data));
        bus_release();
        if (which == 3)
          expect_read(ADDRESS_LOADING, 32'h0000_0123, "LOADING written in the first cycle after control reset");
        reg_write(ADDRESS_LOADING, LOADING_RESET);
        expect_read(ADDRESS_CTRL, 32'h0, "CTRL after reset");
      end
    endcase
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] expected;
    bit error;
    longint address_edge;
    start_carriers();
    rx_mode = 1;
    sink_mode = 1;
    sink_percent = 95;
    wait_rx(200);
    load_set(random_set(2500, 1500));
    settle_set(2000, 0);

    // Each reset alone
    for (int which = 0; which < 5; which++) begin
      single_reset(which);
      wait_rx(150);
      if (which == 2) begin
        load_set(other_set(model.active_set()));
        settle_set(2000, 0);
      end
    end

    // Reference and correction resets at each cycle of an envelope crossing
    for (int k = 0; k < 8; k++) begin
      while ((tx_count + 1 - carrier_origin[0]) % 2 != 0)
        @(posedge tx_clk);
      wait_rx(k);
      pulse_reset(0, 0);
      carrier_origin[0] = tx_count + 3;
      wait_rx(120);
    end
    for (int k = 0; k < 8; k++) begin
      while ((tx_count + 1 - carrier_origin[1]) % 2 != 0)
        @(posedge tx_clk);
      wait_rx(k);
      pulse_reset(1, 0);
      wait_rx(150);
      settle_set(3000, 0);
    end

    // Estimator and control resets at each cycle of a command crossing
    for (int k = 0; k < 8; k++) begin
      bus_acquire();
      wait_channels_quiet();
      fork
        ahb_transfer(0, ADDRESS_SHADOW + 12'd8, 0, 3'd2, data, error, address_edge);
        begin
          wait_hclk(k);
          pulse_reset(2, 0);
        end
      join
      void'(judge_transfer(2, 0, $sformatf("SHADOW read with an estimator reset %0d cycles in", k), address_edge,
                           response_edge, error, data, extend(model.shadow_set[2])));
      bus_release();
      wait_rx(60);
      expect_read(ADDRESS_SHADOW + 12'd8, extend(model.shadow_set[2]), "SHADOW after a reset in flight");
    end
    load_set(other_set(model.active_set()));
    settle_set(2000, 0);
    for (int k = 0; k < 8; k++) begin
      bus_acquire();
      fork
        ahb_transfer(0, ADDRESS_ACTIVE + 12'd4, 0, 3'd2, data, error, address_edge);
        begin
          wait_hclk(k);
          pulse_reset(3, 0);
        end
      join
      case (control_reset_verdict(control_fall_edge, address_edge, response_edge))
        VERDICT_ERROR:
          if (!error)
            fail("transfer that met the control reset completed");
        VERDICT_OKAY:
          if (error || data !== extend(model.active_set()[1]))
            fail($sformatf("ACTIVE read before a control reset: error %0b data %h", error, data));
        default:
          if (!error && data !== extend(model.active_set()[1]))
            fail($sformatf("ACTIVE read across a control reset: OKAY with data %h", data));
      endcase
      bus_release();
      wait_rx(40);
      expect_read(ADDRESS_ACTIVE + 12'd4, extend(model.active_set()[1]), "ACTIVE after a control reset");
    end

    // Correction reset at each cycle of a read crossing
    for (int k = 0; k < 8; k++) begin
      expected = extend(model.active_set()[1]);
      bus_acquire();
      wait_channels_quiet();
      fork
        ahb_transfer(0, ADDRESS_ACTIVE + 12'd4, 0, 3'd2, data, error, address_edge);
        begin
          wait_hclk(k);
          pulse_reset(1, 0);
        end
      join
      void'(judge_transfer(1, 0, $sformatf("ACTIVE read with a correction reset %0d cycles in", k), address_edge,
                           response_edge, error, data, expected));
      bus_release();
      wait_rx(150);
      settle_set(3000, 0);
    end

    // Reads of a domain in reset
    for (int which = 1; which <= 2; which++) begin
      bus_acquire();
      fork
        pulse_reset(which, 8);
        begin
          wait_hclk(6);
          ahb_transfer(0, which == 1 ? ADDRESS_SWAP_STAMP : ADDRESS_SHADOW + 12'd8, 0, 3'd2, data, error,
                       address_edge);
          if (!error)
            fail($sformatf("read during reset %0d: OKAY with %h", which, data));
        end
      join
      bus_release();
      wait_rx(150);
      settle_set(3000, 0);
    end
    load_set(other_set(model.active_set()));
    settle_set(2000, 0);

    // All together at their minimum lengths
    for (int k = 0; k < 4; k++) begin
      wait_rx(k);
      pulse_all_resets();
      carrier_origin[0] = tx_count + 3;
      wait_rx(200);
      settle_set(3000, 0);
      expect_read(ADDRESS_LOADING, LOADING_RESET, "LOADING after all resets");
      load_set(other_set(model.active_set()));
      settle_set(2000, 0);
    end
    check_fifo_status("after the resets");
  endtask

  task automatic test_random_start();
    logic [31:0] data;
    start_carriers();
    rx_mode = 1;
    sink_mode = 0;
    expect_read(ADDRESS_ID, id_value(), "ID");
    expect_read(ADDRESS_LOADING, LOADING_RESET, "LOADING");
    expect_read(ADDRESS_STATUS, 32'h0, "STATUS");
    load_set(random_set(2500, 1500));
    settle_set(2000, 0);
    wait_rx(600);
  endtask

  // Alignment of carrier pins to tap 0 over stalls, gaps, short stops and late receive start.
  task automatic test_alignment();
    int low;
    int high;
    int held;
    start_carriers();
    rx_mode = 0;
    sink_mode = 0;
    load_set(random_set(2500, 1500));
    settle_set(2000, 0);
    wait_rx(int'($urandom_range(300, 700)));

    // Late receive start, with the source holding rx_tvalid high
    rx_mode = 1;
    wait_rx(300);

    // Framer stalls the output buffer absorbs
    check_regular_accepts = 1;
    last_accept_edge = 0;
    for (int k = 1; k <= 8; k++) begin
      @(negedge rx_clk);
      sink_stall = k;
      wait_rx(40);
    end
    check_regular_accepts = 0;

    // Longer stalls
    for (int k = 0; k < 6; k++) begin
      sink_stall = int'($urandom_range(9, 60));
      wait_rx(100);
    end

    // Carrier gaps of one to four samples
    for (int c = 0; c < CARRIERS; c++)
      for (int gap = 1; gap <= 4; gap++) begin
        carrier_skip[c] = gap;
        wait_rx(60);
      end

    // Short reference stops
    for (int k = 0; k < 8; k++) begin
      reference_stop(int'($urandom_range(2, 12)));
      wait_rx(80);
    end

    // Short correction stops, restarted with two samples waiting
    for (int k = 0; k < 6; k++) begin
      correction_stop(int'($urandom_range(1, 6)));
      wait_rx(80);
    end

    // Correction resets with every carrier primed
    for (int k = 0; k < 2; k++) begin
      pulse_reset(1, k);
      wait_rx(150);
      settle_set(3000, 0);
    end
    check_fifo_status("after the alignment phases");

    // Reference stops of one to eight cycles at both phases of the carrier cadence. The
    // stickies are read after each, because a sample left in the builder over the stop turns
    // an underflow into a run mark.
    for (int cycles = 1; cycles <= 8; cycles++)
      for (int offset = 0; offset < 2; offset++) begin
        wait_rx(40);
        while ((tx_count + 1 - carrier_origin[0]) % 2 != 0)
          @(posedge tx_clk);
        wait_rx(offset);
        reference_stop(cycles);
        wait_rx(80);
        check_fifo_status($sformatf("after a reference stop of %0d cycles", cycles));
      end
  endtask

  // CORRECTION RESTARTS UNDER A CONTINUOUS STREAM
  // cor_stop is high across the given number of rx_clk edges and falls between edges E0 and
  // E1. A stop that outlasted the drain restarts on E4, and with rx_tvalid and cor_tready held
  // high the first receive transfer after it must be on E5.
  task automatic restart_stop(int cycles, inout int restarts, inout int resumed);
    longint fall_edge;
    longint restart_edge;
    longint first_accept;
    pin_slot();
    cor_stop = 1;
    wait_rx(cycles - 1);
    pin_slot();
    cor_stop = 0;
    fall_edge = rx_count;
    restart_edge = -1;
    first_accept = -1;
    while (rx_count < fall_edge + 8) begin
      @(negedge rx_clk);
      if (model.correction.restart)
        restart_edge = rx_count;
      if (model.accepted_now && first_accept < 0)
        first_accept = rx_count;
    end
    if (restart_edge < 0) begin
      resumed++;
      return;
    end
    restarts++;
    if (first_accept < 0)
      fail($sformatf("stop of %0d cycles: no receive transfer by E8 after the restart on E%0d", cycles,
                     restart_edge - fall_edge));
    else if (first_accept != restart_edge + 1)
      fail($sformatf("stop of %0d cycles: first receive transfer on E%0d, restart edge E%0d", cycles,
                     first_accept - fall_edge, restart_edge - fall_edge));
  endtask

  // One stop of 248 cycles, then stops of 1 to 300 cycles, each from a primed stream. The
  // carriers run and a set is installed.
  task automatic restart_series();
    int restarts;
    int resumed;
    int cycles;
    rx_mode = 1;
    sink_mode = 0;
    restarts = 0;
    resumed = 0;
    for (int k = 0; k < 25; k++) begin
      wait_rx(int'($urandom_range(150, 300)));
      if (k == 0)
        cycles = 248;
      else if ($urandom_range(0, 1) == 0)
        cycles = int'($urandom_range(1, 12));
      else
        cycles = int'($urandom_range(13, 300));
      restart_stop(cycles, restarts, resumed);
    end
    $display("correction stops: %0d of 25 restarted, %0d resumed without a restart", restarts, resumed);
    if (restarts == 0 || resumed == 0)
      fail("the stops gave no restart or no resumption without one");
    wait_rx(300);
    check_fifo_status("after the restarts");
  endtask

  task automatic test_correction_restarts();
    start_carriers();
    rx_mode = 1;
    wait_rx(200);
    load_set(random_set(2500, 1500));
    settle_set(2000, 0);
    restart_series();
  endtask

  // RESETS DURING A CORRECTION STOP
  // Holds the correction domain stopped until every write side has dropped samples for about
  // 100 cycles.
  task automatic stop_until_full();
    pin_slot();
    cor_stop = 1;
    while (model.correction.running)
      @(posedge rx_clk);
    wait_rx(100);
    for (int c = 0; c < CARRIERS; c++)
      if (!model.carriers[c].overflow_flag)
        fail($sformatf("carrier %0d dropped nothing during the correction stop", c));
  endtask

  // Drops during a correction stop, then a correction reset of minimum length with the
  // reference domain stopped. cor_stop falls inside the reset, so that the domain runs after it.
  // The read side takes a drop only on its gated clock, so OVERFLOW must still be clear in the
  // stop.
  task automatic correction_reset_in_reference_stop();
    longint rx_start;
    longint tx_start;
    stop_until_full();
    expect_fifo_status("FIFO_STATUS during a correction stop with drops");
    pin_slot();
    ref_stop = 1;
    wait_rx(20);
    pin_slot();
    cor_rst_n = 0;
    rx_start = rx_count;
    tx_start = tx_count;
    wait_rx(4);
    pin_slot();
    cor_stop = 0;
    hold_reset_since(1, rx_start, tx_start, 0);
    pin_slot();
    cor_rst_n = 1;
    wait_rx(100);
    check_fifo_status("after a correction reset with the reference domain stopped");
    settle_set(3000, 0);
    pin_slot();
    ref_stop = 0;
    wait_rx(300);
    check_fifo_status("after the reference restart that followed");
  endtask

  // A reference reset during a correction stop, with the restart on the given edge from the
  // reference release: edge 0 is the last rx_clk edge before ref_rst_n rises and edge 1 the
  // first after it. cor_stop therefore falls 4 - offset cycles before ref_rst_n rises. The
  // reset is held across 17 rx_clk edges, so that it also spans 16 tx_clk cycles.
  task automatic reference_reset_in_stop(int offset);
    logic [31:0] data;
    longint stop_edge;
    longint release_edge;
    int lead;
    string what;
    lead = 4 - offset;
    stop_until_full();
    pin_slot();
    ref_rst_n = 0;
    if (lead > 0) begin
      wait_rx(16 - lead);
      pin_slot();
      cor_stop = 0;
      stop_edge = rx_count;
      wait_rx(lead - 1);
      pin_slot();
      ref_rst_n = 1;
      release_edge = rx_count;
    end else begin
      wait_rx(16);
      pin_slot();
      ref_rst_n = 1;
      release_edge = rx_count;
      if (lead < 0) begin
        wait_rx(-lead - 1);
        pin_slot();
      end
      cor_stop = 0;
      stop_edge = rx_count;
    end
    what = $sformatf("restart on edge %0d from the reference release", stop_edge + 4 - release_edge);

    // Every carrier primed again, and OVERFLOW set for the samples dropped before the reset
    while (rx_count < stop_edge + 304)
      @(posedge rx_clk);
    reg_read(ADDRESS_FIFO_STATUS, data);
    $display("reference reset in a correction stop, %s: FIFO_STATUS %h", what, data[11:0]);
    if (data[11:0] !== model.fifo_status())
      fail($sformatf("%s: FIFO_STATUS %h, model %h", what, data[11:0], model.fifo_status()));
    if (model.fifo_status() !== 12'h0FF)
      fail($sformatf("%s: the model gives FIFO_STATUS %h, the trial expects 0FF", what, model.fifo_status()));
    reg_write(ADDRESS_FIFO_STATUS, 32'h0000_0FF0);
    model.clear_sticky(12'hFF0);
  endtask

  // The carriers run and a set is installed.
  task automatic stop_reset_trials();
    rx_mode = 1;
    sink_mode = 0;
    wait_rx(200);
    check_fifo_status("before the resets during stops");
    correction_reset_in_reference_stop();
    for (int offset = -4; offset <= 6; offset++) begin
      wait_rx(100);
      reference_reset_in_stop(offset);
    end
  endtask

  task automatic test_resets_during_stops();
    start_carriers();
    rx_mode = 1;
    wait_rx(200);
    load_set(random_set(2500, 1500));
    settle_set(2000, 0);
    stop_reset_trials();
  endtask

  // TRANSFERS AROUND CONTROL RESET AND STOP
  // Changes a pin between hclk edge base and base + 1.
  task automatic at_hclk_slot(longint base);
    realtime moment;
    while (hclk_count < base)
      @(posedge hclk);
    for (int k = 1; k < 16; k++) begin
      moment = hclk_rise + k * 1.25;
      if (moment > $realtime && quiet_at(moment)) begin
        #(moment - $realtime);
        return;
      end
    end
    fail("no quiet moment in an hclk cycle");
  endtask

  task automatic control_reset_trial(bit at_release, int offset);
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit read_error;
    longint address_edge;
    longint base;
    int edge_after;
    int done_after;
    int verdict;
    value = 32'h0005_0000 + 32'(offset + 8) + (at_release ? 32'h100 : 0);
    bus_acquire();
    reg_write_locked(ADDRESS_LOADING, 32'h0000_0777);
    if (at_release) begin
      pin_slot();
      ctl_rst_n = 0;
      wait_hclk(10);
    end
    base = hclk_count + 6;
    fork
      begin
        at_hclk_slot(base);
        ctl_rst_n = at_release;
      end
      begin
        while (hclk_count < base + offset - 1)
          @(posedge hclk);
        ahb_transfer(1, ADDRESS_LOADING, value, 3'd2, data, error, address_edge);
      end
    join
    edge_after = int'(address_edge - base);
    done_after = int'(response_edge - base);
    verdict = control_reset_verdict(base, address_edge, response_edge);
    if (!at_release) begin
      wait_hclk(10);
      pin_slot();
      ctl_rst_n = 1;
    end
    wait_hclk(CONTROL_FIRST_OKAY + 1);
    ahb_transfer(0, ADDRESS_LOADING, 0, 3'd2, data, read_error, address_edge);
    if (read_error)
      fail("LOADING read after a control reset got ERROR");
    if (!at_release) begin
      if (verdict == VERDICT_ERROR && !error)
        fail($sformatf("write at edge %0d after ctl_rst_n fell completed", edge_after));
      if (verdict == VERDICT_OKAY && error)
        fail($sformatf("write answered at edge %0d before ctl_rst_n fell got ERROR", done_after));
      if (data !== LOADING_RESET)
        fail($sformatf("LOADING %h after a control reset", data));
    end else begin
      if (edge_after < CONTROL_FIRST_OKAY && !error)
        fail($sformatf("write at edge %0d after ctl_rst_n rose completed", edge_after));
      if (edge_after >= CONTROL_FIRST_OKAY && error)
        fail($sformatf("write at edge %0d after ctl_rst_n rose got ERROR", edge_after));
      if (data !== (error ? LOADING_RESET : value))
        fail($sformatf("LOADING %h after a write at edge %0d after ctl_rst_n rose (error %0b)", data, edge_after, error));
    end
    bus_release();
  endtask

  task automatic control_stop_trial(bit at_release, int offset);
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit read_error;
    bit landed;
    longint address_edge;
    longint base;
    int edge_after;
    value = 32'h0006_0000 + 32'(offset + 8) + (at_release ? 32'h100 : 0);
    bus_acquire();
    reg_write_locked(ADDRESS_LOADING, 32'h0000_0777);
    if (at_release) begin
      wait_hclk(2);
      pin_slot();
      ctl_stop = 1;
      wait_hclk(10);
    end
    base = hclk_count + 6;
    fork
      begin
        at_hclk_slot(base);
        ctl_stop = !at_release;
      end
      begin
        while (hclk_count < base + offset - 1)
          @(posedge hclk);
        ahb_transfer(1, ADDRESS_LOADING, value, 3'd2, data, error, address_edge);
      end
    join
    edge_after = int'(address_edge - base);
    if (!at_release) begin
      wait_hclk(10);
      pin_slot();
      ctl_stop = 0;
    end
    wait_hclk(8);
    ahb_transfer(0, ADDRESS_LOADING, 0, 3'd2, data, read_error, address_edge);
    if (read_error)
      fail("LOADING read after a control stop got ERROR");
    landed = data === value;
    if (error == landed)
      fail($sformatf("write at edge %0d around ctl_stop: ERROR %0b but LOADING %h", edge_after, error, data));
    if (!at_release) begin
      if (edge_after <= STOP_LAST_OKAY && error)
        fail($sformatf("write at edge %0d after ctl_stop rose got ERROR", edge_after));
      if (edge_after > STOP_LAST_OKAY && !error)
        fail($sformatf("write at edge %0d after ctl_stop rose completed", edge_after));
    end else begin
      if (edge_after < RESTART_FIRST_OKAY && !error)
        fail($sformatf("write at edge %0d after ctl_stop fell completed", edge_after));
      if (edge_after >= RESTART_FIRST_OKAY && error)
        fail($sformatf("write at edge %0d after ctl_stop fell got ERROR", edge_after));
    end
    bus_release();
  endtask

  task automatic reg_write_locked(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    longint address_edge;
    ahb_transfer(1, address, data, 3'd2, unused, error, address_edge);
    if (error)
      fail($sformatf("write of %h to %h got ERROR", data, address));
  endtask

  // Handshake ends reset after an odd or even count of commands
  task automatic handshake_trial(int which, int writes, int offset);
    logic [31:0] data;
    logic [31:0] value;
    for (int k = 0; k < writes; k++)
      reg_write(ADDRESS_SHADOW + 12'd12, 32'(16'h1000 + 16'(k + 16 * offset)));
    model.shadow_set[3] = 16'(16'h1000 + 16'(writes - 1 + 16 * offset));
    wait_hclk(offset);
    pulse_reset(which, 0);
    if (which == 2)
      wait_rx(30);
    else
      wait_hclk(CONTROL_FIRST_OKAY - 1);
    value = 32'(16'h2000 + 16'(writes + 16 * offset));
    reg_write(ADDRESS_SHADOW + 12'd12, value);
    model.shadow_set[3] = value[15:0];
    wait_rx(100);
    expect_read(ADDRESS_SHADOW + 12'd12, value, $sformatf("SHADOW[3] after reset %0d with %0d commands", which, writes));
    wait_rx(200);
    expect_read(ADDRESS_SHADOW + 12'd12, value, "SHADOW[3] later");
  endtask

  // A write-1-to-clear command held across a control reset must not run again.
  task automatic replay_trial(int clears);
    logic [31:0] data;
    for (int k = 0; k < clears; k++)
      reg_write(ADDRESS_FIFO_STATUS, 32'h0000_0FF0);
    wait_rx(50);
    model.clear_sticky(12'hFF0);
    reference_stop(200);
    wait_rx(100);
    pulse_reset(3, 0);
    wait_rx(100);
    check_fifo_status($sformatf("stickies after a control reset with %0d clears before it", clears));
  endtask

  // TRANSFER HELPERS
  // Moves to the first moment, from the given time after hclk edge base, that is clear of
  // every functional clock edge.
  task automatic at_hclk_moment(longint base, int from_ps);
    realtime moment;
    while (hclk_count < base)
      @(posedge hclk);
    for (int k = 0; k < 40; k++) begin
      moment = hclk_rise + real'(from_ps) / 1000.0 + k * 0.25;
      if (moment > $realtime && quiet_at(moment)) begin
        #(moment - $realtime);
        return;
      end
    end
    fail("no quiet moment in an hclk cycle");
  endtask

  // Number of edges from the address phase to the end of the response, without disturbance
  task automatic measure_transfer(bit write, logic [11:0] address, logic [31:0] data, output int length);
    logic [31:0] read_data;
    bit error;
    longint address_edge;
    bus_acquire();
    ahb_transfer(write, address, data, 3'd2, read_data, error, address_edge);
    bus_release();
    length = int'(response_edge - address_edge);
    if (error)
      fail($sformatf("transfer to %h got ERROR while measuring its length", address));
  endtask

  task automatic hold_reset_pin(int which);
    case (which)
      1: hold_reset_minimum(16, 16, 0);
      2: hold_reset_minimum(16, 0, 8);
      default: hold_reset_minimum(0, 0, 8);
    endcase
  endtask

  task automatic set_reset_pin(int which, bit value);
    case (which)
      1: cor_rst_n = value;
      2: est_rst_n = value;
      default: ctl_rst_n = value;
    endcase
  endtask

  // A trial's window must hold only its own command. After a control or estimator reset the
  // register file sends CTRL.AUTO and LOADING to the estimator again, so a trial opens once
  // neither channel has shown a request for 12 cycles, or after 24 cycles without the probes.
  task automatic wait_channels_quiet();
    int quiet;
    quiet = 0;
    while (quiet < (probes_bound ? 12 : 24)) begin
      @(posedge hclk);
      if (estimator_request_shown || correction_request_shown)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  task automatic abandon_update();
    pulse_reset(2, 0);
    wait_rx(20);
  endtask

  // CASE A: CONTROL RESET AGAINST ONE TRANSFER
  // Kind 0 writes CTRL.START, kind 1 reads SHADOW[2] from the estimator and kind 2 reads
  // ACTIVE[1] from the correction domain. ctl_rst_n falls offset_ps after the hclk edge that
  // opens the given cycle of the transfer, counted from its address phase.
  function automatic string transfer_name(int kind);
    case (kind)
      0: return "write of CTRL.START";
      1: return "read of SHADOW[2]";
      default: return "read of ACTIVE[1]";
    endcase
  endfunction

  function automatic logic [31:0] transfer_value(int kind);
    return kind == 1 ? extend(model.shadow_set[2]) : extend(model.active_set()[1]);
  endfunction

  task automatic control_reset_against(int kind, int cycle, int offset_ps);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] expected;
    bit error;
    bit read_error;
    longint address_edge;
    longint base;
    longint fall_edge;
    longint rise_edge;
    int verdict;
    string what;
    string message;
    command_crossing crossing;
    crossing = kind == 2 ? correction_crossing : estimator_crossing;
    what = $sformatf("%s, ctl_rst_n falling %0d ps into cycle %0d", transfer_name(kind), offset_ps, cycle);
    expected = transfer_value(kind);
    bus_acquire();
    wait_channels_quiet();
    base = hclk_count;
    crossing.open();
    fork
      begin
        if (kind == 0)
          ahb_transfer(1, ADDRESS_CTRL, 32'h2, 3'd2, data, error, address_edge);
        else
          ahb_transfer(0, kind == 1 ? ADDRESS_SHADOW + 12'd8 : ADDRESS_ACTIVE + 12'd4, 0, 3'd2, data, error,
                       address_edge);
        crossing.source_answered(!error);
      end
      begin
        while (hclk_count < base + 1 + cycle)
          @(posedge hclk);
        #(hclk_rise + real'(offset_ps) / 1000.0 - $realtime);
        ctl_rst_n = 0;
        fall_edge = hclk_count;
      end
    join
    verdict = control_reset_verdict(fall_edge, address_edge, response_edge);
    hold_reset_minimum(0, 0, int'(fall_edge + 8 - hclk_count));
    pin_slot();
    ctl_rst_n = 1;
    rise_edge = hclk_count;
    crossing.close();

    // Response
    if (verdict == VERDICT_ERROR && !error)
      fail($sformatf("%s: address phase %0d edges after the fall completed", what, address_edge - fall_edge));
    if (verdict == VERDICT_ERROR && crossing.shown > 0)
      fail($sformatf("%s: refused at the front, but its command reached the %s domain", what, crossing.channel));
    if (verdict == VERDICT_OKAY && error)
      fail($sformatf("%s: answered before the fall but got ERROR", what));
    if (!error && kind != 0 && data !== expected)
      fail($sformatf("%s: OKAY with data %h, register holds %h", what, data, expected));
    if (!error && kind == 0 && probes_bound && crossing.shown == 0)
      fail($sformatf("%s: OKAY, but its command never reached the estimator", what));

    // First access after the release, and the effect of the write
    while (hclk_count < rise_edge + CONTROL_FIRST_OKAY - 1)
      @(posedge hclk);
    if (kind == 0) begin
      ahb_transfer(0, ADDRESS_STATUS, 0, 3'd2, status, read_error, address_edge);
      message = crossing.check(EFFECT_KEPT, status[0] === 1'b1, what);
      if (message != "")
        fail(message);
    end else begin
      ahb_transfer(0, kind == 1 ? ADDRESS_SHADOW + 12'd8 : ADDRESS_ACTIVE + 12'd4, 0, 3'd2, data, read_error,
                   address_edge);
      if (!read_error && data !== expected)
        fail($sformatf("%s: reads %h after the reset, register holds %h", what, data, expected));
    end
    if (read_error)
      fail($sformatf("%s: first access %0d edges after ctl_rst_n rose got ERROR", what, address_edge - rise_edge));
    bus_release();
    if (kind == 0 && status[0] === 1'b1)
      abandon_update();
  endtask

  task automatic case_control_reset(int step_ps);
    int length;
    coef_set_t set;
    set = other_set(model.active_set());
    for (int i = 0; i < set_size; i++)
      if (set[i] == 0)
        set[i] = 16'h0101;
    load_set(set);
    settle_set(2000, 0);
    for (int kind = 0; kind < 3; kind++) begin
      if (kind == 0) begin
        measure_transfer(1, ADDRESS_CTRL, 32'h2, length);
        abandon_update();
      end else
        measure_transfer(0, kind == 1 ? ADDRESS_SHADOW + 12'd8 : ADDRESS_ACTIVE + 12'd4, 0, length);
      $display("bus: %s takes %0d edges", transfer_name(kind), length);
      for (int cycle = -1; cycle <= length; cycle++)
        if (cycle <= 0 || cycle >= length - 2) begin
          for (int offset = step_ps / 2; offset < 20000; offset += step_ps)
            control_reset_against(kind, cycle, offset);
        end else begin
          control_reset_against(kind, cycle, 500 + (3000 * cycle) % 10000);
          control_reset_against(kind, cycle, 10500 + (3000 * cycle) % 10000);
        end
    end
  endtask

  // CASE B: BUS RESET
  // An access whose address phase is on the first edge after hresetn rises. Kind 0 reads ID,
  // kind 1 writes CTRL.AUTO.
  task automatic bus_reset_release(int kind, int release_ps);
    logic [31:0] data;
    bit error;
    longint address_edge;
    longint rise_edge;
    string what;
    what = "read of ID";
    if (kind == 1)
      what = "write of CTRL";
    what = $sformatf("%s on the first edge after hresetn rose %0d ps after an edge", what, release_ps);
    bus_acquire();
    pulse_bus_reset(0, release_ps);
    rise_edge = hclk_count;
    if (kind == 0)
      ahb_transfer(0, ADDRESS_ID, 0, 3'd2, data, error, address_edge);
    else
      ahb_transfer(1, ADDRESS_CTRL, 32'h1, 3'd2, data, error, address_edge);
    if (address_edge != rise_edge + 1)
      fail($sformatf("%s: address phase placed %0d edges after the release", what, address_edge - rise_edge));
    if (error)
      fail($sformatf("%s: ERROR", what));
    if (kind == 0 && data !== id_value())
      fail($sformatf("%s: reads %h", what, data));
    bus_release();
    if (kind == 1) begin
      expect_read(ADDRESS_CTRL, 32'h1, what);
      reg_write(ADDRESS_CTRL, 32'h0);
      abandon_update();
    end
  endtask

  // hresetn falls in the given cycle of a transfer: kind 0 writes LOADING, kind 1 reads
  // SHADOW[2], kind 2 reads ACTIVE[1]. An abandoned write may have reached the register file.
  task automatic bus_reset_during(int kind, int cycle);
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit abandoned;
    longint address_edge;
    longint base;
    string what;
    what = "write of LOADING";
    if (kind != 0)
      what = transfer_name(kind);
    what = $sformatf("%s with hresetn falling in cycle %0d", what, cycle);
    value = 32'h0007_0000 + 32'(cycle + 8);
    bus_acquire();
    @(posedge hclk);
    base = hclk_count;
    fork
      begin
        if (kind == 0)
          ahb_transfer(1, ADDRESS_LOADING, value, 3'd2, data, error, address_edge);
        else
          ahb_transfer(0, kind == 1 ? ADDRESS_SHADOW + 12'd8 : ADDRESS_ACTIVE + 12'd4, 0, 3'd2, data, error,
                       address_edge);
        abandoned = transfer_abandoned;
      end
      begin
        at_hclk_moment(base + 1 + cycle, 2000);
        hresetn = 0;
        hold_reset_minimum(0, 0, 4);
        pin_slot();
        hresetn = 1;
      end
    join
    if (!abandoned && error)
      fail($sformatf("%s: ERROR", what));
    if (!abandoned && kind != 0 && data !== transfer_value(kind))
      fail($sformatf("%s: completed with %h, register holds %h", what, data, transfer_value(kind)));
    bus_release();

    // No response of the abandoned transfer may reach a later one.
    expect_read(ADDRESS_ID, id_value(), $sformatf("ID after %s", what));
    if (kind == 0) begin
      reg_read(ADDRESS_LOADING, data);
      if (data !== value && !(abandoned && data === LOADING_RESET))
        fail($sformatf("%s: LOADING %h afterwards", what, data));
      reg_write(ADDRESS_LOADING, LOADING_RESET);
    end else
      expect_read(kind == 1 ? ADDRESS_SHADOW + 12'd8 : ADDRESS_ACTIVE + 12'd4, transfer_value(kind), what);
  endtask

  task automatic case_bus_reset();
    int length;
    for (int kind = 0; kind < 2; kind++)
      for (int release_ps = 500; release_ps < 10000; release_ps += 1000)
        bus_reset_release(kind, release_ps);
    for (int kind = 0; kind < 3; kind++) begin
      if (kind == 0)
        measure_transfer(1, ADDRESS_LOADING, LOADING_RESET, length);
      else
        measure_transfer(0, kind == 1 ? ADDRESS_SHADOW + 12'd8 : ADDRESS_ACTIVE + 12'd4, 0, length);
      for (int cycle = -1; cycle <= length; cycle++)
        bus_reset_during(kind, cycle);
    end
  endtask

  // CASE C: CONTROL STOP UNDER BACK-TO-BACK TRANSFERS
  function automatic string response_name(bit error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  typedef struct {
    bit write;
    logic [31:0] data;
    longint address_edge;
    longint response_edge;
    bit error;
    logic [31:0] read_data;
  } bus_transfer_t;

  bus_transfer_t burst [$];
  bit burst_more;
  int stop_edges_met [5];                      // address phases seen on S1, S2, S3, T2 and T3

  // Writes and reads of LOADING in turn, each address phase driven as soon as the one before
  // it is taken, so that the bus never idles while burst_more is set.
  task automatic run_back_to_back();
    int driven;
    int active;
    bit error_first;
    bus_transfer_t item;
    burst.delete();
    driven = -1;
    active = -1;
    error_first = 0;
    @(negedge hclk);
    forever begin
      if (driven < 0 && burst_more) begin
        item.write = burst.size() % 2 == 0;
        item.data = item.write ? 32'h00B0_0000 + 32'(burst.size()) : 32'h0;
        item.address_edge = -1;
        item.response_edge = -1;
        item.error = 0;
        item.read_data = 0;
        burst.push_back(item);
        driven = burst.size() - 1;
      end
      hsel = driven >= 0;
      haddr = ADDRESS_LOADING;
      htrans = driven >= 0 ? 2'b10 : 2'b00;
      hwrite = driven >= 0 && burst[driven].write;
      hsize = 3'd2;
      if (driven < 0 && active < 0)
        break;
      @(posedge hclk);
      if (active >= 0) begin
        if (hresp === 1'b1 && hreadyout === 1'b0) begin
          if (error_first)
            fail("ERROR response in back-to-back transfers longer than two cycles");
          error_first = 1;
        end else if (hreadyout === 1'b1) begin
          if (hresp === 1'b1 && !error_first)
            fail("hresp high in the only cycle of a response in back-to-back transfers");
          if (hresp !== 1'b1 && error_first)
            fail("ERROR response in back-to-back transfers not completed in its second cycle");
          burst[active].error = hresp === 1'b1;
          burst[active].read_data = hrdata;
          burst[active].response_edge = hclk_count;
          if (!burst[active].write && hresp !== 1'b1 && $isunknown(hrdata))
            fail("hrdata unknown in a back-to-back read");
          active = -1;
          error_first = 0;
        end else if (error_first) begin
          fail("ERROR response in back-to-back transfers not completed in its second cycle");
          error_first = 0;
        end
      end
      if (driven >= 0 && hreadyout === 1'b1) begin
        burst[driven].address_edge = hclk_count;
        active = driven;
        driven = -1;
      end
      #1;
      data_phase_open = active >= 0;
      hwdata = active >= 0 && burst[active].write ? burst[active].data : 32'h0;
    end
    #1;
    data_phase_open = 0;
    hwdata = 0;
  endtask

  // ctl_stop rises in the given cycle of the traffic and falls after hold_cycles. The gated
  // control clock must stay quiet for the last quiet_cycles of the stop and run again after.
  task automatic stop_back_to_back(int rise_cycle, int hold_cycles);
    logic [31:0] landed;
    longint base;
    longint stop_edge;
    longint restart_edge;
    longint quiet;
    int okay_after_stop;
    int okay_after_restart;
    int errors_seen;
    bit expect_error;
    string what;
    bus_acquire();
    reg_write_locked(ADDRESS_LOADING, 32'h0000_0777);
    what = $sformatf("back-to-back transfers, ctl_stop rising in cycle %0d", rise_cycle);
    @(posedge hclk);
    base = hclk_count;
    burst_more = 1;
    fork
      run_back_to_back();
      begin
        at_hclk_slot(base + rise_cycle);
        ctl_stop = 1;
        stop_edge = hclk_count;
        while (hclk_count < stop_edge + hold_cycles)
          @(posedge hclk);
        quiet = hclk_count - gated_control_edge;
        if (probes_bound && quiet < 16)
          fail($sformatf("%s: the control gated clock ran %0d edges before the restart", what, quiet));
        at_hclk_slot(hclk_count);
        ctl_stop = 0;
        restart_edge = hclk_count;
        while (hclk_count < restart_edge + 12)
          @(posedge hclk);
        if (probes_bound && gated_control_edge <= restart_edge)
          fail($sformatf("%s: the control gated clock did not restart", what));
        while (hclk_count < restart_edge + 40)
          @(posedge hclk);
        burst_more = 0;
      end
    join

    // Responses by address phase, and no effect of the refused writes
    landed = 32'h0000_0777;
    okay_after_stop = 0;
    okay_after_restart = 0;
    errors_seen = 0;
    foreach (burst[k]) begin
      if (burst[k].address_edge < 0)
        continue;
      expect_error = burst[k].address_edge > stop_edge + STOP_LAST_OKAY &&
                     burst[k].address_edge < restart_edge + RESTART_FIRST_OKAY;
      if (burst[k].error != expect_error && errors_seen < 4) begin
        errors_seen++;
        fail($sformatf("%s: address phase at S%0d (T%0d) got %s", what, burst[k].address_edge - stop_edge,
                       burst[k].address_edge - restart_edge, response_name(burst[k].error)));
      end
      for (int n = 1; n <= 3; n++)
        if (burst[k].address_edge == stop_edge + n)
          stop_edges_met[n - 1]++;
      for (int n = 2; n <= 3; n++)
        if (burst[k].address_edge == restart_edge + n)
          stop_edges_met[n + 1]++;
      if (!burst[k].error) begin
        if (burst[k].write)
          landed = burst[k].data;
        else if (burst[k].read_data !== landed)
          fail($sformatf("%s: LOADING read %h at edge %0d, last write that completed %h", what,
                         burst[k].read_data, burst[k].address_edge - stop_edge, landed));
        if (burst[k].address_edge > stop_edge && burst[k].address_edge < restart_edge)
          okay_after_stop++;
        if (burst[k].address_edge >= restart_edge)
          okay_after_restart++;
      end
    end
    if (okay_after_restart == 0)
      fail($sformatf("%s: no transfer completed after the restart", what));
    $display("bus: %s, %0d transfers, %0d completed during the stop, %0d after", what, burst.size(),
             okay_after_stop, okay_after_restart);
    reg_write_locked(ADDRESS_LOADING, LOADING_RESET);
    bus_release();
  endtask

  // The rise moves over a whole transfer, so that some address phase meets each edge of the rule.
  task automatic case_control_stop();
    stop_edges_met = '{default: 0};
    for (int rise_cycle = 1; rise_cycle <= 14; rise_cycle++)
      stop_back_to_back(rise_cycle, 40 + rise_cycle % 2);
    $display("bus: address phases on S1 %0d, S2 %0d, S3 %0d, T2 %0d, T3 %0d", stop_edges_met[0], stop_edges_met[1],
             stop_edges_met[2], stop_edges_met[3], stop_edges_met[4]);
    foreach (stop_edges_met[n])
      if (stop_edges_met[n] == 0)
        fail("back-to-back transfers met no address phase on one edge of the control stop rule");
    if (!probes_bound)
      $display("bus: the control gated clock is not probed in this build");
  endtask

  // CASE D: COMMANDS ACROSS RESETS
  // Kind 0 SWAP, 1 CTRL.START, 2 shadow write, 3 FIFO_STATUS write-1-to-clear. The reset
  // (3 control, 2 estimator, 1 correction) falls at a quiet moment in half cycle step of the
  // transfer, counted from the edge before its address phase.
  function automatic string command_name(int kind);
    case (kind)
      0: return "SWAP";
      1: return "START";
      2: return "shadow write";
      default: return "FIFO_STATUS clear";
    endcase
  endfunction

  function automatic string reset_name(int which);
    case (which)
      1: return "correction";
      2: return "estimator";
      default: return "control";
    endcase
  endfunction

  task automatic expect_fifo_status(string what);
    logic [31:0] data;
    reg_read(ADDRESS_FIFO_STATUS, data);
    if (data[11:0] !== model.fifo_status())
      fail($sformatf("%s: FIFO_STATUS %h, model %h", what, data[11:0], model.fifo_status()));
  endtask

  task automatic command_trial(int kind, int which, int step, int index);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] status;
    logic [15:0] old_value;
    logic [11:0] mask;
    bit error;
    bit seen;
    bit refused;
    longint address_edge;
    longint base;
    longint fall_edge;
    longint rise_edge;
    longint issue_index;
    int verdict;
    string what;
    string message;
    coef_set_t set;
    command_crossing crossing;
    reset_outcome_t outcome;
    crossing = kind == 3 ? correction_crossing : estimator_crossing;
    what = $sformatf("%s with %s reset in half cycle %0d", command_name(kind), reset_name(which), step);
    refused = 0;

    // Set-up
    case (kind)
      0: begin
        old_value = model.active_set()[index];
        set = model.shadow_set;
        set[index] = old_value ^ 16'h5A5A ^ 16'(step);
        reg_write(ADDRESS_SHADOW + 12'(4 * index), extend(set[index]));
        model.shadow_set = set;
        model.begin_pending(set);
        address = ADDRESS_SWAP;
        value = 32'h1;
      end
      1: begin
        address = ADDRESS_CTRL;
        value = 32'h2;
      end
      2: begin
        old_value = model.shadow_set[index];
        address = ADDRESS_SHADOW + 12'(4 * index);
        value = extend(old_value ^ 16'h3C3C ^ 16'(step));
      end
      default: begin
        mask = 12'h100 << index;
        if ((model.fifo_status() & mask) == 0) begin
          reference_stop(40);
          wait_rx(120);
        end
        if ((model.fifo_status() & mask) == 0)
          fail($sformatf("%s: no underflow to clear", what));
        expect_fifo_status($sformatf("%s, before it", what));
        address = ADDRESS_FIFO_STATUS;
        value = 32'(mask);
      end
    endcase

    // A posted set-up write must land before the trial starts.
    wait_rx(20);

    // The command and the reset
    bus_acquire();
    wait_channels_quiet();
    base = hclk_count;
    issue_index = model.next_index;
    crossing.open();
    fork
      begin
        ahb_transfer(1, address, value, 3'd2, data, error, address_edge);
        crossing.source_answered(!error);
      end
      begin
        at_hclk_moment(base + step / 2, step % 2 == 0 ? 600 : 10600);
        set_reset_pin(which, 0);
        fall_edge = hclk_count;
        hold_reset_pin(which);
        pin_slot();
        set_reset_pin(which, 1);
        rise_edge = hclk_count;
      end
    join
    if (which != 3)
      wait_rx(4);
    crossing.close();
    if (which == 3) begin
      verdict = control_reset_verdict(fall_edge, address_edge, response_edge);
      if (verdict == VERDICT_ERROR && !error)
        fail($sformatf("%s: address phase %0d edges after the fall completed", what, address_edge - fall_edge));
      if (verdict == VERDICT_ERROR && crossing.shown > 0)
        fail($sformatf("%s: refused at the front, but its command reached the %s domain", what, crossing.channel));
      if (verdict == VERDICT_OKAY && error)
        fail($sformatf("%s: answered before the fall but got ERROR", what));
      if (!error && probes_bound && crossing.shown == 0)
        fail($sformatf("%s: OKAY, but its command never reached the %s domain", what, crossing.channel));
      while (hclk_count < rise_edge + CONTROL_FIRST_OKAY - 1)
        @(posedge hclk);
    end else
      refused = judge_transfer(which, 1, what, address_edge, response_edge, error, 0, 0) == "refused";
    bus_release();
    wait_rx(40);

    // Effect, and no second effect later
    case (kind)
      0: begin
        outcome = which == 2 ? EFFECT_MAY_STAY : EFFECT_KEPT;
        reg_read(ADDRESS_ACTIVE + 12'(4 * index), data);
        seen = data === extend(set[index]);
        if (!seen && data !== extend(old_value))
          fail($sformatf("%s: ACTIVE[%0d] %h is neither the old %h nor the new %h", what, index, data, old_value,
                         set[index]));
        if (seen) begin
          reg_read(ADDRESS_SWAP_STAMP, data);
          if (longint'(data) < issue_index)
            fail($sformatf("%s: SWAP_STAMP %0d before the command was sent at sample %0d", what, data,
                           issue_index));
          model.resolve_swap(longint'(data));
          model.shadow_complete = !(which == 2 && (crossing.reset_after_show || !probes_bound));
        end else
          model.resolve_none();
        reg_read(ADDRESS_STATUS, status);
        if (status[1] !== model.shadow_complete)
          fail($sformatf("%s: STATUS.COMPLETE %0b, expected %0b", what, status[1], model.shadow_complete));
      end
      1: begin
        outcome = which == 2 ? EFFECT_ERASED : EFFECT_KEPT;
        reg_read(ADDRESS_STATUS, status);
        seen = status[0] === 1'b1;
        if (seen)
          abandon_update();
        wait_rx(60);
        reg_read(ADDRESS_STATUS, status);
        if (status[0] !== 1'b0)
          fail($sformatf("%s: an update started again after the first was abandoned", what));
      end
      2: begin
        outcome = EFFECT_KEPT;
        reg_read(address, data);
        seen = data === value;
        if (!seen && data !== extend(old_value))
          fail($sformatf("%s: SHADOW[%0d] %h is neither the old %h nor the new %h", what, index, data, old_value,
                         value[15:0]));
        model.shadow_set[index] = data[15:0];
        value = extend(data[15:0] ^ 16'h0F0F);
        reg_write(address, value);
        model.shadow_set[index] = value[15:0];
        wait_rx(60);
        expect_read(address, value, $sformatf("%s, later write", what));
      end
      default: begin
        outcome = which == 1 ? EFFECT_ERASED : EFFECT_KEPT;
        wait_rx(110);
        reg_read(ADDRESS_FIFO_STATUS, data);
        seen = which != 1 && (data[11:0] & mask) == 0;
        if (seen)
          model.clear_sticky(mask);
        if (data[11:0] !== model.fifo_status())
          fail($sformatf("%s: FIFO_STATUS %h, model %h", what, data[11:0], model.fifo_status()));
        if (which == 1 || seen) begin
          reference_stop(40);
          wait_rx(150);
          expect_fifo_status($sformatf("%s, underflow after it", what));
        end
      end
    endcase
    message = crossing.check(outcome, seen, what);
    if (message != "")
      fail(message);
    if (refused && seen)
      fail($sformatf("%s: refused with ERROR, but took effect", what));
  endtask

  task automatic case_commands();
    int length;
    int cycles;
    for (int i = 0; i < set_size; i++)
      reg_write(ADDRESS_SHADOW + 12'(4 * i), extend(model.shadow_set[i]));
    measure_transfer(1, ADDRESS_SHADOW, extend(model.shadow_set[0]), length);
    $display("bus: shadow write takes %0d edges", length);
    cycles = length + 3;
    for (int kind = 0; kind < 4; kind++) begin
      // The complete flag is cleared first, so that a correction reset leaves the active set at zero.
      if (kind == 3) begin
        abandon_update();
        expect_read(ADDRESS_STATUS, 32'h0, "STATUS after an estimator reset");
      end
      for (int cycle = 0; cycle < cycles; cycle++)
        command_trial(kind, 3, 2 * cycle, kind == 3 ? cycle % CARRIERS : cycle % set_size);
      for (int cycle = 0; cycle < cycles; cycle++)
        command_trial(kind, kind == 3 ? 1 : 2, 2 * cycle + cycle % 2, kind == 3 ? cycle % CARRIERS : cycle % set_size);
    end
    for (int i = 0; i < set_size; i++)
      expect_read(ADDRESS_SHADOW + 12'(4 * i), extend(model.shadow_set[i]), "SHADOW after the command trials");
    settle_set(200, 1);
  endtask

  // CASE E: TRANSFERS TO A DOMAIN IN RESET
  // The register file decides a transfer on edge D, A3 for a read and A4 for a write after an
  // idle bus. It answers a refused transfer there, as it answers a read of ID, so the first
  // ERROR cycle comes ANSWER_TO_END edges later.
  localparam int READ_DECIDE = 3;
  localparam int WRITE_DECIDE = 4;
  localparam int LOCAL_READ_WAITS = 6;
  localparam int ANSWER_TO_END = LOCAL_READ_WAITS + 1 - READ_DECIDE;

  function automatic far_reset_view view_of(int which);
    if (which == 1)
      return correction_view;
    return estimator_view;
  endfunction

  function automatic string reset_pin_name(int which);
    if (which == 1)
      return "cor_rst_n";
    return "est_rst_n";
  endfunction

  function automatic string edge_name(longint edge_number, longint address_edge);
    if (edge_number < 0)
      return "none";
    return $sformatf("A%0d", edge_number - address_edge);
  endfunction

  // Judges a transfer to a register of the correction (1) or estimator (2) domain, made after
  // an idle bus, against the rule for a domain in reset. Returns "refused", "withdrawn",
  // "okay", or "ERROR" for one that the rule does not explain.
  function automatic string judge_transfer(int which, bit write, string what, longint address_edge, longint end_edge,
                                           bit error, logic [31:0] data, logic [31:0] expected);
    far_reset_view view;
    answer_t rule;
    longint decide;
    string place;
    view = view_of(which);
    decide = address_edge + (write ? WRITE_DECIDE : READ_DECIDE);
    rule = view.allowed(decide, write, end_edge, probes_bound);
    place = $sformatf("D %s, F %s, L %s", edge_name(decide, address_edge), edge_name(view.fall_edge, address_edge),
                      view.seen_on(decide) && view.last_edge < 0 ? "still to come"
                                                                  : edge_name(view.last_edge, address_edge));
    if (rule == ANSWER_ERROR && !error)
      fail($sformatf("%s: OKAY, but the register file saw the %s domain in reset (%s)", what, view.name, place));
    if (rule == ANSWER_OKAY && error)
      fail($sformatf("%s: ERROR, but the %s domain was not in reset for it (%s)", what, view.name, place));
    if (!error && !write && data !== expected)
      fail($sformatf("%s: OKAY with %h, register holds %h (%s)", what, data, expected, place));
    if (!error)
      return "okay";
    if (view.seen_on(decide)) begin
      if (end_edge != decide + ANSWER_TO_END + 1)
        fail($sformatf("%s: refused ERROR ended on %s, not on %s (%s)", what, edge_name(end_edge, address_edge),
                       edge_name(decide + ANSWER_TO_END + 1, address_edge), place));
      return "refused";
    end
    if (view.fall_edge < 0 || write)
      return "ERROR";
    if (end_edge != view.fall_edge + ANSWER_TO_END + 1)
      fail($sformatf("%s: withdrawn read ended on %s, not on %s (%s)", what, edge_name(end_edge, address_edge),
                     edge_name(view.fall_edge + ANSWER_TO_END + 1, address_edge), place));
    return "withdrawn";
  endfunction

  task automatic hold_reset_since(int which, longint rx_start, longint tx_start, longint hclk_start);
    while (rx_count - rx_start < 16 || (which == 1 && tx_count - tx_start < 16) ||
           (which == 2 && hclk_count - hclk_start < 8))
      #0.5;
  endtask

  // After a correction reset with the shadow set complete, the set is installed again.
  task automatic settle_reinstall(string what);
    logic [31:0] data;
    longint deadline;
    if (!model.has_pending)
      return;
    deadline = rx_count + 3000;
    forever begin
      reg_read(ADDRESS_ACTIVE + 12'd4, data);
      if (data === extend(model.pending_set[1])) begin
        reg_read(ADDRESS_SWAP_STAMP, data);
        model.resolve_swap(longint'(data));
        return;
      end
      if (rx_count > deadline) begin
        fail($sformatf("%s: the shadow set was not installed again after the correction reset", what));
        model.resolve_none();
        return;
      end
      wait_rx(20);
    end
  endtask

  // SWEEP OF ONE RESET EDGE OVER A TRANSFER
  // Kind 0 reads SHADOW[3], 1 writes SHADOW[3], 2 writes LOADING, 3 reads ACTIVE[1] and 4
  // writes FIFO_STATUS. The pin changes in cycle c of the transfer, between edges A(c) and
  // A(c+1) counted from the address phase A0.
  function automatic string sweep_name(int kind);
    case (kind)
      0: return "read of SHADOW[3]";
      1: return "write of SHADOW[3]";
      2: return "write of LOADING";
      3: return "read of ACTIVE[1]";
      default: return "write of FIFO_STATUS";
    endcase
  endfunction

  task automatic domain_reset_against(int kind, bit at_release, int cycle, output string outcome, output int mark);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] data;
    logic [31:0] old_value;
    bit write;
    bit error;
    bit seen;
    int which;
    int shows;
    longint base;
    longint address_edge;
    longint end_edge;
    longint rx_start;
    longint tx_start;
    longint hclk_start;
    string what;
    string message;
    command_crossing crossing;
    far_reset_view view;
    which = kind <= 2 ? 2 : 1;
    write = kind == 1 || kind == 2 || kind == 4;
    crossing = which == 1 ? correction_crossing : estimator_crossing;
    view = view_of(which);
    what = $sformatf("%s with %s %s in cycle %0d", sweep_name(kind), reset_pin_name(which),
                     at_release ? "rising" : "falling", cycle);
    value = 0;
    expected = 0;
    old_value = 0;
    case (kind)
      0: address = ADDRESS_SHADOW + 12'd12;
      1: begin
        address = ADDRESS_SHADOW + 12'd12;
        old_value = extend(model.shadow_set[3]);
        value = extend(model.shadow_set[3] ^ 16'h2D2D ^ 16'(cycle + 32 * at_release));
      end
      2: begin
        address = ADDRESS_LOADING;
        old_value = copies.loading;
        value = 32'h0004_0000 + 32'(cycle + 16) + (at_release ? 32'h100 : 32'h0);
      end
      3: address = ADDRESS_ACTIVE + 12'd4;
      default: begin
        address = ADDRESS_FIFO_STATUS;
        value = 32'h0000_0FF0;
      end
    endcase

    bus_acquire();
    wait_channels_quiet();
    if (at_release) begin
      pin_slot();
      set_reset_pin(which, 0);
      hold_reset_pin(which);
    end
    expected = kind == 3 ? extend(model.active_set()[1]) : extend(model.shadow_set[3]);
    base = hclk_count + 8;
    crossing.open();
    fork
      begin
        while (hclk_count < base - 1)
          @(posedge hclk);
        ahb_transfer(write, address, value, 3'd2, data, error, address_edge);
        end_edge = response_edge;
        crossing.source_answered(!error);
      end
      begin
        at_hclk_slot(base + cycle);
        set_reset_pin(which, at_release);
        rx_start = rx_count;
        tx_start = tx_count;
        hclk_start = hclk_count;
      end
    join

    // The crossing is closed before the release after a fall, so that the copies that follow
    // an estimator release stay out of it, and after them otherwise.
    if (!at_release) begin
      wait_hclk(2);
      crossing.close();
      hold_reset_since(which, rx_start, tx_start, hclk_start);
      pin_slot();
      set_reset_pin(which, 1);
      wait_rx(30);
    end else begin
      wait_rx(30);
      crossing.close();
    end
    outcome = judge_transfer(which, write, what, address_edge, end_edge, error, data, expected);
    view.locate(address_edge + (write ? WRITE_DECIDE : READ_DECIDE), address_edge + 64);
    mark = int'((at_release ? view.last_edge : view.fall_edge) - address_edge);
    if (outcome == "okay" && write && probes_bound && !at_release && crossing.shown == 0)
      outcome = "lost";

    // Nothing is sent for a refused transfer, and an estimator release sends both copies.
    if (probes_bound) begin
      if (at_release) begin
        shows = (which == 2 ? 2 : 0) + (error ? 0 : 1);
        if (crossing.shown != shows)
          fail($sformatf("%s: %0d commands shown at the %s domain, expected %0d", what, crossing.shown,
                         crossing.channel, shows));
      end else if (outcome == "refused" && crossing.shown != 0)
        fail($sformatf("%s: refused, but its command reached the %s domain", what, crossing.channel));
    end
    bus_release();

    // Effect of a write
    case (kind)
      1: begin
        reg_read(address, data);
        seen = data === value;
        if (!seen && data !== old_value)
          fail($sformatf("%s: SHADOW[3] %h is neither the old %h nor the new %h", what, data, old_value, value));
        if (error && seen)
          fail($sformatf("%s: ERROR, but SHADOW[3] took the write", what));
        if (!error && !at_release) begin
          message = crossing.check(EFFECT_KEPT, seen, what);
          if (message != "")
            fail(message);
        end
        if (!error && at_release && !seen)
          fail($sformatf("%s: OKAY after the release, but SHADOW[3] kept %h", what, data));
        model.shadow_set[3] = data[15:0];
        if (seen)
          model.shadow_complete = 0;
      end
      2: begin
        reg_read(ADDRESS_LOADING, data);
        if (data !== (error ? old_value : value))
          fail($sformatf("%s: LOADING copy %h after %s, expected %h", what, data, response_name(error),
                         error ? old_value : value));
      end
      3: begin
        wait_rx(100);
        settle_reinstall(what);
      end
      4: begin
        if (!error && !at_release) begin
          message = crossing.check(EFFECT_ERASED, 0, what);
          if (message != "")
            fail(message);
        end
        wait_rx(100);
        settle_reinstall(what);
        expect_fifo_status(what);
      end
      default: ;
    endcase
  endtask

  // Runs one sweep and prints its windows, the cycles grouped by outcome.
  task automatic sweep_reset_edge(int kind, bit at_release, int first_cycle, int last_cycle);
    string outcome;
    string group;
    int mark;
    int mark_low;
    int mark_high;
    int start;
    string title;
    title = $sformatf("%s %s in cycle c of a %s", reset_pin_name(kind <= 2 ? 2 : 1), at_release ? "rises" : "falls",
                      sweep_name(kind));
    group = "";
    start = first_cycle;
    for (int cycle = first_cycle; cycle <= last_cycle + 1; cycle++) begin
      if (cycle <= last_cycle)
        domain_reset_against(kind, at_release, cycle, outcome, mark);
      if (cycle > last_cycle || outcome != group) begin
        if (group != "")
          $display("window: %s: c %0d to %0d %s, %s A%0d to A%0d", title, start, cycle - 1, group,
                   at_release ? "L" : "F", mark_low, mark_high);
        group = outcome;
        start = cycle;
        mark_low = mark;
        mark_high = mark;
      end
      if (mark < mark_low)
        mark_low = mark;
      if (mark > mark_high)
        mark_high = mark;
    end
  endtask

  // FIRST TRANSFER AFTER A RELEASE
  // The hclk edge L that a reset pin rising at the given moment gives, the second hclk edge
  // after the second rx_clk edge that follows the pin.
  function automatic longint predicted_last(realtime moment, output bit unsure);
    real period;
    realtime release_at;
    realtime next_edge;
    longint steps;
    period = real'(period_ps) / 1000.0;
    steps = longint'($floor((moment - rx_rise) / period)) + 2;
    release_at = rx_rise + real'(steps) * period;
    steps = longint'($floor((release_at - hclk_rise) / 20.0)) + 1;
    next_edge = hclk_rise + real'(steps) * 20.0;
    unsure = next_edge - release_at < 0.002 || release_at - (next_edge - 20.0) < 0.002;
    return hclk_count + steps + 1;
  endfunction

  // The pin rises as late as it can for the transfer to be decided on L + 1 (first set) or
  // on L. Kind 0 reads SHADOW[0], 1 writes SHADOW[0], 2 reads CAPTURE_STAMP and 3 writes
  // FIFO_STATUS.
  task automatic release_trial(int kind, bit first);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] later;
    logic [31:0] old_value;
    bit write;
    bit error;
    bit unsure;
    bit found;
    int which;
    int shows;
    longint base;
    longint decide;
    longint target;
    longint address_edge;
    longint end_edge;
    realtime moment;
    string what;
    string outcome;
    command_crossing crossing;
    far_reset_view view;
    which = kind <= 1 ? 2 : 1;
    write = kind == 1 || kind == 3;
    crossing = which == 1 ? correction_crossing : estimator_crossing;
    view = view_of(which);
    address = kind <= 1 ? ADDRESS_SHADOW : (kind == 2 ? ADDRESS_CAPTURE_STAMP : ADDRESS_FIFO_STATUS);
    old_value = extend(model.shadow_set[0]);
    value = kind == 1 ? extend(model.shadow_set[0] ^ 16'h1E1E ^ 16'(first)) : 32'h0000_0FF0;
    what = $sformatf("%s of %s decided on %s after %s rose", write ? "write" : "read",
                     kind <= 1 ? "SHADOW[0]" : (kind == 2 ? "CAPTURE_STAMP" : "FIFO_STATUS"), first ? "L + 1" : "L",
                     reset_pin_name(which));

    bus_acquire();
    wait_channels_quiet();
    pin_slot();
    set_reset_pin(which, 0);
    hold_reset_pin(which);
    base = hclk_count + 8;
    decide = base + (write ? WRITE_DECIDE : READ_DECIDE);
    target = first ? decide - 1 : decide;
    found = 0;
    moment = hclk_rise + 20.0 * real'(target - hclk_count);
    while (moment > $realtime + 0.5) begin
      if (quiet_at(moment) && predicted_last(moment, unsure) == target && !unsure) begin
        found = 1;
        break;
      end
      moment -= 0.125;
    end
    if (!found)
      fail($sformatf("%s: no moment for the pin gives L on %s", what, edge_name(target, base)));
    crossing.open();
    fork
      begin
        while (hclk_count < base - 1)
          @(posedge hclk);
        ahb_transfer(write, address, value, 3'd2, data, error, address_edge);
        end_edge = response_edge;
      end
      begin
        #(moment - $realtime);
        set_reset_pin(which, 1);
      end
    join
    wait_rx(30);
    crossing.close();
    bus_release();

    // The word, and the effect of a write once the copies are sent
    if (kind == 2)
      reg_read(ADDRESS_CAPTURE_STAMP, later);
    else
      later = old_value;
    outcome = judge_transfer(which, write, what, address_edge, end_edge, error, data, later);
    if (view.last_edge != target && !(first && view.last_edge < 0))
      fail($sformatf("%s: the pin was placed for L on %s, but L is on %s", what, edge_name(target, address_edge),
                     edge_name(view.last_edge, address_edge)));
    if (first && error)
      fail($sformatf("%s: the first transfer after the release got ERROR", what));
    if (!first && !error)
      fail($sformatf("%s: the transfer decided on L completed", what));
    if (probes_bound) begin
      shows = (which == 2 ? 2 : 0) + (error ? 0 : 1);
      if (crossing.shown != shows)
        fail($sformatf("%s: %0d commands shown at the %s domain, expected %0d", what, crossing.shown, crossing.channel,
                       shows));
    end
    if (kind == 1) begin
      reg_read(ADDRESS_SHADOW, data);
      if (data !== (error ? old_value : value))
        fail($sformatf("%s: SHADOW[0] %h after %s, expected %h", what, data, response_name(error),
                       error ? old_value : value));
      model.shadow_set[0] = data[15:0];
      if (!error)
        model.shadow_complete = 0;
    end
    if (which == 1) begin
      wait_rx(100);
      settle_reinstall(what);
      expect_fifo_status(what);
    end
    $display("bus: %s: %s on %s", what, outcome, edge_name(end_edge, address_edge));
  endtask

  // EACH REGISTER CLASS WITH DOMAINS IN RESET
  task automatic class_access(bit write, logic [11:0] address, logic [31:0] value, int owner, logic [31:0] expected,
                              bit check_word, string state, string name, output bit error, inout string summary);
    logic [31:0] data;
    longint address_edge;
    string what;
    string outcome;
    what = $sformatf("%s of %s with %s", write ? "write" : "read", name, state);
    bus_acquire();
    wait_channels_quiet();
    ahb_transfer(write, address, value, 3'd2, data, error, address_edge);
    bus_release();
    if (owner == 0) begin
      if (error)
        fail($sformatf("%s: ERROR from a register that the register file serves alone", what));
      else if (!write && data !== expected)
        fail($sformatf("%s: reads %h, expected %h", what, data, expected));
      outcome = "okay";
    end else
      outcome = judge_transfer(owner, write, what, address_edge, response_edge, error, data,
                               check_word ? expected : data);
    summary = $sformatf("%s %s %s %s,", summary, write ? "write" : "read", name, outcome);
  endtask

  // One read and one write of every class while the estimator, the correction domain or both
  // are held in reset, and then what the transfers left behind. Owner 0 is the register file
  // alone, 1 the correction domain and 2 the estimator, which also serves the writes of CTRL
  // and LOADING.
  task automatic class_trials(bit estimator_reset, bit correction_reset);
    logic [11:0] address [12];
    string name [12];
    int owner [12];
    logic [31:0] word [12];
    bit check [12];
    logic [31:0] status_before;
    logic [31:0] updates_before;
    logic [31:0] capture_before;
    logic [31:0] stamp_before;
    logic [31:0] loading_before;
    logic [15:0] changed;
    bit auto_before;
    bit error;
    string state;
    string summary;
    state = estimator_reset ? (correction_reset ? "both domains in reset" : "the estimator in reset")
                            : "the correction domain in reset";
    address = '{ADDRESS_ID, ADDRESS_CTRL, ADDRESS_LOADING, ADDRESS_STATUS, ADDRESS_UPDATES, ADDRESS_SWAP,
                ADDRESS_SHADOW + 12'd8, ADDRESS_CAPTURE_STAMP, ADDRESS_SWAP_STAMP, ADDRESS_FIFO_STATUS,
                ADDRESS_ACTIVE + 12'd8, 12'h0};
    address[11] = unmapped_address(1);
    name = '{"ID", "CTRL", "LOADING", "STATUS", "UPDATES", "SWAP", "SHADOW[2]", "CAPTURE_STAMP", "SWAP_STAMP",
             "FIFO_STATUS", "ACTIVE[2]", "an unmapped address"};
    owner = '{0, 0, 0, 2, 2, 2, 2, 1, 1, 1, 1, 0};

    // A shadow value that differs from the active one shows a swap that slipped through, and
    // an underflow shows a clear.
    changed = model.active_set()[2] ^ 16'h0F0F;
    reg_write(ADDRESS_SHADOW + 12'd8, extend(changed));
    model.shadow_set[2] = changed;
    model.shadow_complete = 0;
    if ((model.fifo_status() & 12'hF00) == 0) begin
      reference_stop(40);
      wait_rx(120);
    end
    expect_fifo_status($sformatf("before the classes with %s", state));
    for (int k = 3; k < 9; k++)
      if (k != 5 && k != 6)
        reg_read(address[k], word[k]);
    status_before = word[3];
    updates_before = word[4];
    capture_before = word[7];
    stamp_before = word[8];
    auto_before = copies.auto_update;
    loading_before = copies.loading;

    pin_slot();
    if (estimator_reset)
      est_rst_n = 0;
    if (correction_reset)
      cor_rst_n = 0;
    wait_hclk(4);

    // Reads
    word = '{32'h0, 32'h0, copies.loading, status_before, updates_before, 32'h0, 32'h0, capture_before,
             stamp_before, 32'h0, 32'h0, 32'h0};
    word[0] = id_value();
    word[1] = {31'd0, copies.auto_update};
    word[6] = extend(model.shadow_set[2]);
    word[9] = {20'd0, model.fifo_status()};
    word[10] = extend(model.active_set()[2]);
    summary = "";
    for (int k = 0; k < 12; k++)
      class_access(0, address[k], 0, owner[k], word[k], k != 5, state, name[k], error, summary);
    $display("class: reads with %s:%s", state, summary.substr(0, summary.len() - 2));

    // Writes, each of which would leave a mark if it took effect
    word = '{32'hFFFF_FFFF, 32'h0, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
             32'h0000_0FF0, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    word[1] = estimator_reset ? {30'd0, 1'b1, !copies.auto_update} : {31'd0, copies.auto_update};
    word[2] = copies.loading ^ 32'h00FF_0000;
    word[5] = {31'd0, estimator_reset};
    word[6] = extend(changed ^ 16'h3030);
    summary = "";
    for (int k = 0; k < 12; k++) begin
      class_access(1, address[k], word[k], k == 1 || k == 2 ? 2 : owner[k], 0, 0, state, name[k], error, summary);
      if (!error && k == 6) begin
        model.shadow_set[2] = word[6][15:0];
        model.shadow_complete = 0;
      end
      if (!error && k == 9)
        model.clear_sticky(12'hFF0);
    end
    $display("class: writes with %s:%s", state, summary.substr(0, summary.len() - 2));

    pin_slot();
    est_rst_n = 1;
    cor_rst_n = 1;
    wait_rx(150);

    // What is left once both run. Every estimator write of the list is refused with the
    // estimator in reset, whatever the responses said.
    if (estimator_reset) begin
      copies.auto_update = auto_before;
      copies.loading = loading_before;
      copies.resend();
      model.shadow_set[2] = changed;
    end
    word = '{32'h0, 32'h0, copies.loading, estimator_reset ? 32'h0 : status_before, updates_before, 32'h0,
             32'h0, capture_before, stamp_before, 32'h0, 32'h0, 32'h0};
    word[0] = id_value();
    word[1] = {31'd0, copies.auto_update};
    word[6] = extend(model.shadow_set[2]);
    word[10] = extend(model.active_set()[2]);
    check = '{1, 1, 1, 1, !estimator_reset, 0, 1, !correction_reset, !correction_reset, 0, 1, 1};
    state = $sformatf("after the classes with %s", state);
    for (int k = 0; k < 12; k++)
      if (check[k])
        expect_read(address[k], word[k], {name[k], " ", state});
    expect_fifo_status(state);
  endtask

  // CTRL.AUTO set with OKAY before an estimator reset reaches the estimator again after it,
  // and a write refused during the reset changes neither copy.
  task automatic auto_kept_trial();
    logic [31:0] data;
    bit error;
    longint address_edge;
    string outcome;
    reg_write(ADDRESS_CTRL, 32'h1);
    wait_rx(100);
    reg_read(ADDRESS_STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS %h: no update with CTRL.AUTO set", data));
    bus_acquire();
    wait_channels_quiet();
    pin_slot();
    est_rst_n = 0;
    wait_hclk(4);
    ahb_transfer(1, ADDRESS_CTRL, 32'h0, 3'd2, data, error, address_edge);
    outcome = judge_transfer(2, 1, "write of CTRL.AUTO = 0 in an estimator reset", address_edge, response_edge, error,
                             0, 0);
    hold_reset_pin(2);
    pin_slot();
    est_rst_n = 1;
    bus_release();
    wait_rx(100);
    expect_read(ADDRESS_CTRL, 32'h1, "CTRL copy after a refused write");
    reg_read(ADDRESS_STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS %h after an estimator reset: no update, so the estimator did not get AUTO again", data));
    reg_write(ADDRESS_CTRL, 32'h0);
    abandon_update();
    expect_read(ADDRESS_STATUS, 32'h0, "STATUS with AUTO cleared");
  endtask

  // A STOPPED DOMAIN STILL ANSWERS
  task automatic stopped_domains_answer();
    logic [31:0] status;
    logic [31:0] stamp;
    logic [31:0] value;
    reg_read(ADDRESS_STATUS, status);
    pin_slot();
    est_stop = 1;
    wait_rx(30);
    expect_read(ADDRESS_SHADOW + 12'd4, extend(model.shadow_set[1]), "SHADOW[1] of a stopped estimator");
    expect_read(ADDRESS_STATUS, status, "STATUS of a stopped estimator");
    value = copies.loading ^ 32'h0000_0300;
    reg_write(ADDRESS_LOADING, value);
    expect_read(ADDRESS_LOADING, value, "LOADING written to a stopped estimator");
    reg_write(ADDRESS_SWAP, 32'h0);
    pin_slot();
    est_stop = 0;
    wait_rx(20);

    if ((model.fifo_status() & 12'hF00) == 0) begin
      reference_stop(40);
      wait_rx(120);
    end
    reg_read(ADDRESS_SWAP_STAMP, stamp);
    pin_slot();
    cor_stop = 1;
    while (model.correction.running)
      @(posedge rx_clk);
    wait_rx(10);
    expect_read(ADDRESS_ACTIVE + 12'd4, extend(model.active_set()[1]), "ACTIVE[1] of a stopped correction domain");
    expect_read(ADDRESS_SWAP_STAMP, stamp, "SWAP_STAMP of a stopped correction domain");

    // The stickies of a stopped domain may still wait for its clock, so only the answer counts.
    reg_read(ADDRESS_FIFO_STATUS, value);
    reg_write(ADDRESS_FIFO_STATUS, 32'h0000_0FF0);
    model.clear_sticky(12'hFF0);
    pin_slot();
    cor_stop = 0;
    wait_rx(150);
    expect_fifo_status("FIFO_STATUS cleared while the correction domain was stopped");
  endtask

  // A set that differs from the given one in every value and holds no zero, so that a read
  // of any value tells it from a cleared set
  function automatic coef_set_t nonzero_set(coef_set_t base);
    coef_set_t set;
    set = other_set(base);
    for (int i = 0; i < set_size; i++)
      if (set[i] == 0)
        set[i] = base[i] == 16'h0101 ? 16'h0102 : 16'h0101;
    return set;
  endfunction

  task automatic case_domain_resets();
    int length;
    int read_length;
    int write_length;
    int kind;
    bit at_release;
    reg_write(ADDRESS_CTRL, 32'h0);
    reg_write(ADDRESS_LOADING, LOADING_RESET);
    for (int k = 0; k < 2; k++) begin
      wait_channels_quiet();
      measure_transfer(k, ADDRESS_SHADOW + 12'd12, extend(model.shadow_set[3]), length);
      if (k == 0)
        read_length = length;
      else
        write_length = length;
    end
    model.shadow_complete = 0;
    $display("bus: read of SHADOW[3] takes %0d edges, write %0d", read_length, write_length);

    // Each reset edge over every cycle of a transfer, with a set installed that holds no zero.
    // The correction falls run with the set complete, so that each reset installs it again and
    // an OKAY read has a value to return. The rises run with the flag cleared, so that ACTIVE
    // stays at zero after the reset.
    for (int sweep = 0; sweep < 10; sweep++) begin
      kind = sweep < 6 ? sweep / 2 : 3 + sweep % 2;
      at_release = sweep < 6 ? sweep % 2 : sweep >= 8;
      if (sweep == 0 || sweep == 6) begin
        load_set(nonzero_set(model.active_set()));
        settle_set(2000, 0);
      end
      if (sweep == 8)
        abandon_update();
      sweep_reset_edge(kind, at_release, at_release ? -6 : -4,
                       (kind == 0 || kind == 3 ? read_length : write_length) + 1);
    end

    // The first transfer after each release, and the last one refused
    for (int trial = 0; trial < 8; trial++)
      release_trial(trial / 2, trial % 2 == 0);

    for (int state = 1; state < 4; state++)
      class_trials(state[0], state[1]);
    auto_kept_trial();
    stopped_domains_answer();
  endtask

  task automatic test_bus();
    logic [31:0] data;
    bit error;
    string selection;
    int step_ps;
    int errors_before;
    realtime start_ns;
    bit all_cases;
    all_cases = !$value$plusargs("bus_case=%s", selection);
    if (all_cases)
      selection = "abcde";
    if (!$value$plusargs("bus_step_ps=%d", step_ps))
      step_ps = 1000;
    start_carriers();
    rx_mode = 1;
    sink_mode = 0;
    wait_rx(200);

    // Reset values and the register map
    expect_read(ADDRESS_ID, id_value(), "ID");
    expect_read(ADDRESS_CTRL, 32'h0, "CTRL");
    expect_read(ADDRESS_LOADING, LOADING_RESET, "LOADING");
    expect_read(ADDRESS_STATUS, 32'h0, "STATUS");
    expect_read(ADDRESS_UPDATES, 32'h0, "UPDATES");
    expect_read(ADDRESS_CAPTURE_STAMP, 32'h0, "CAPTURE_STAMP");
    expect_read(ADDRESS_SWAP_STAMP, 32'h0, "SWAP_STAMP");
    for (int i = 0; i < set_size; i++)
      expect_read(ADDRESS_ACTIVE + 12'(4 * i), 32'h0, "ACTIVE reset");

    // SHADOW has no reset value, so each entry is written before it is read.
    for (int i = 0; i < set_size; i++) begin
      model.shadow_set[i] = 16'(16'h8001 + 16'(i) * 16'h0923);
      reg_write(ADDRESS_SHADOW + 12'(4 * i), extend(model.shadow_set[i]));
    end
    for (int i = 0; i < set_size; i++)
      expect_read(ADDRESS_SHADOW + 12'(4 * i), extend(model.shadow_set[i]), "SHADOW written");
    check_fifo_status("FIFO_STATUS with carriers running");
    for (int k = 0; k < 4; k++) begin
      reg_write(unmapped_address(k), 32'hFFFF_FFFF);
      expect_read(unmapped_address(k), 32'h0, "unmapped address");
    end
    reg_write(ADDRESS_LOADING, 32'hDEAD_BEEF);
    expect_read(ADDRESS_LOADING, 32'hDEAD_BEEF, "LOADING");
    reg_write(ADDRESS_LOADING, LOADING_RESET);
    reg_write(ADDRESS_SHADOW + 12'd4, 32'h1234_8001);
    expect_read(ADDRESS_SHADOW + 12'd4, 32'hFFFF_8001, "SHADOW sign extension");
    reg_write(ADDRESS_SHADOW + 12'd4, 32'hFFFF_7FFE);
    expect_read(ADDRESS_SHADOW + 12'd4, 32'h0000_7FFE, "SHADOW sign extension");
    model.shadow_set[1] = 16'h7FFE;

    // Sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      bus_access(1, ADDRESS_LOADING, 32'h0000_5555, data, error);
      bus_access_size(1, ADDRESS_LOADING, 32'h0000_4444, 3'(size), data, error);
      if (!error)
        fail($sformatf("write with hsize %0d completed", size));
      bus_access_size(0, ADDRESS_LOADING, 0, 3'(size), data, error);
      if (!error)
        fail($sformatf("read with hsize %0d completed", size));
      expect_read(ADDRESS_LOADING, 32'h0000_5555, "LOADING after a refused write");
    end
    reg_write(ADDRESS_LOADING, LOADING_RESET);
    if (all_cases)
      register_trials();

    // Resets and stops against transfers and commands
    for (int k = 0; k < selection.len(); k++) begin
      errors_before = model.errors;
      start_ns = $realtime;
      case (selection[k])
        "a": case_control_reset(step_ps);
        "b": case_bus_reset();
        "c": case_control_stop();
        "d": case_commands();
        "e": case_domain_resets();
        default: fail($sformatf("unknown bus case %s", selection.substr(k, k)));
      endcase
      $display("bus case %s: %0d errors in %0.1f us", selection.substr(k, k), model.errors - errors_before,
               ($realtime - start_ns) / 1000.0);
    end
  endtask

  // Transfers around control reset and stop, handshake resets and a stopped estimator
  task automatic register_trials();
    for (int offset = -2; offset <= 3; offset++)
      control_reset_trial(0, offset);
    for (int offset = -1; offset <= CONTROL_FIRST_OKAY + 2; offset++)
      control_reset_trial(1, offset);
    for (int offset = -1; offset <= 6; offset++)
      control_stop_trial(0, offset);
    for (int offset = -1; offset <= 6; offset++)
      control_stop_trial(1, offset);

    // Handshake resets
    for (int offset = 0; offset < 6; offset++) begin
      handshake_trial(3, 3, offset);
      handshake_trial(3, 4, offset);
      handshake_trial(2, 3, offset);
      handshake_trial(2, 4, offset);
    end
    replay_trial(1);
    replay_trial(2);

    // Writes to a stopped estimator wake it
    pin_slot();
    est_stop = 1;
    wait_rx(20);
    for (int i = 0; i < 4; i++) begin
      reg_write(ADDRESS_SHADOW + 12'(4 * i), 32'(16'h0300 + 16'(i)));
      model.shadow_set[i] = 16'(16'h0300 + 16'(i));
    end
    for (int i = 0; i < 4; i++)
      expect_read(ADDRESS_SHADOW + 12'(4 * i), 32'(16'h0300 + 16'(i)), "SHADOW written while stopped");
    pin_slot();
    est_stop = 0;
    write_classes();
  endtask

  // WRITE CLASSES
  // Writes of each class alone and back to back, against the wait states of the interface
  // document. With the probes, a write to the estimator or the correction domain must also
  // have been shown at its destination before its transfer completes.
  localparam int WRITE_WAITS = 7;
  localparam int BACK_TO_BACK_WAITS = 11;

  task automatic write_sequence(logic [11:0] address [2], logic [31:0] data [2], int count, int channel [2],
                                string what);
    int driven;
    int active;
    int next;
    int waits;
    longint address_edge [2];
    longint shown_edge [2];
    bit shown;
    bit shown_before;
    bus_acquire();
    driven = -1;
    active = -1;
    next = 0;
    shown_edge[0] = -1;
    shown_edge[1] = -1;
    shown_before = 0;
    @(negedge hclk);
    forever begin
      if (driven < 0 && next < count) begin
        driven = next;
        next++;
      end
      hsel = driven >= 0;
      haddr = driven >= 0 ? address[driven] : 12'h0;
      htrans = driven >= 0 ? 2'b10 : 2'b00;
      hwrite = driven >= 0;
      hsize = 3'd2;
      if (driven < 0 && active < 0)
        break;
      @(posedge hclk);
      if (active >= 0) begin
        shown = channel[active] == 1 ? estimator_request_shown : correction_request_shown;
        if (shown && !shown_before && shown_edge[active] < 0)
          shown_edge[active] = hclk_count;
        shown_before = shown;
        if (hreadyout === 1'b1) begin
          waits = int'(hclk_count - address_edge[active]) - 1;
          if (hresp !== 1'b0)
            fail($sformatf("%s: write %0d got ERROR", what, active));
          else if (waits != (active == 0 ? WRITE_WAITS : BACK_TO_BACK_WAITS))
            fail($sformatf("%s: write %0d with %0d wait states", what, active, waits));
          if (probes_bound && channel[active] != 0 && shown_edge[active] < 0)
            fail($sformatf("%s: write %0d completed before its destination showed it", what, active));
          active = -1;
        end
      end
      if (driven >= 0 && hreadyout === 1'b1) begin
        address_edge[driven] = hclk_count;
        active = driven;
        driven = -1;
        shown_before = channel[active] == 1 ? estimator_request_shown : correction_request_shown;
      end
      #1;
      data_phase_open = active >= 0;
      hwdata = active >= 0 ? data[active] : 32'h0;
    end
    #1;
    data_phase_open = 0;
    hwdata = 0;
    bus_release();
  endtask

  // Channel 0 is none, 1 the estimator and 2 the correction domain.
  task automatic write_classes();
    logic [11:0] address [7];
    logic [31:0] data [7];
    int channel [7];
    string name [7];
    int pairs [5][2];
    address = '{unmapped_address(0), ADDRESS_ID, ADDRESS_CTRL, ADDRESS_LOADING, ADDRESS_SWAP, ADDRESS_SHADOW,
                ADDRESS_FIFO_STATUS};
    data = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, LOADING_RESET, 32'h0, 32'h0, 32'h0};
    data[5] = extend(model.shadow_set[0]);
    channel = '{0, 0, 1, 1, 1, 1, 2};
    name = '{"unmapped", "ID", "CTRL", "LOADING", "SWAP", "SHADOW", "FIFO_STATUS"};
    pairs = '{'{0, 0}, '{3, 5}, '{5, 5}, '{6, 6}, '{3, 6}};
    for (int k = 0; k < 7; k++) begin
      wait_channels_quiet();
      write_sequence('{address[k], 12'h0}, '{data[k], 32'h0}, 1, '{channel[k], 0}, $sformatf("%s write", name[k]));
    end
    foreach (pairs[p]) begin
      wait_channels_quiet();
      write_sequence('{address[pairs[p][0]], address[pairs[p][1]]}, '{data[pairs[p][0]], data[pairs[p][1]]}, 2,
                     '{channel[pairs[p][0]], channel[pairs[p][1]]},
                     $sformatf("%s then %s", name[pairs[p][0]], name[pairs[p][1]]));
    end

    // A shadow write clears the complete flag.
    model.shadow_complete = 0;
    expect_read(ADDRESS_LOADING, LOADING_RESET, "LOADING after the write classes");
    expect_read(ADDRESS_SHADOW, extend(model.shadow_set[0]), "SHADOW after the write classes");
  endtask

  function automatic logic [11:0] unmapped_address(int k);
    case (k)
      0: return 12'h024;
      1: return 12'h0FC;
      2: return 12'h300;
      default: return 12'hFFC;
    endcase
  endfunction

  task automatic bus_access_size(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 input logic [2:0] size, output logic [31:0] read_data, output bit error);
    longint address_edge;
    bus_acquire();
    ahb_transfer(write, address, data, size, read_data, error, address_edge);
    bus_release();
  endtask

  // Stops and resets in each cycle of a shadow load and copy
  task automatic test_swap();
    start_carriers();
    rx_mode = 2;
    rx_valid_percent = 95;
    sink_mode = 0;
    wait_rx(200);
    load_set(random_set(2500, 1500));
    settle_set(2000, 0);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= 20; offset += (kind == 0 ? 2 : 1)) begin
        write_shadow(other_set(model.active_set()));
        reg_write(ADDRESS_SWAP, 32'h1);
        model.shadow_complete = 1;
        model.begin_pending(model.shadow_set);
        wait_rx(offset);
        case (kind)
          0: correction_stop(int'($urandom_range(1, 8)));
          1: pulse_reset(1, 0);
          default: pulse_reset(2, 0);
        endcase
        wait_rx(100);
        settle_set(kind == 2 ? 300 : 3000, kind == 2);
      end
  endtask

  // A LOADING write and a START refused in an estimator reset. The solver must then use the
  // loading of the last write that completed, which the register file sends again after the
  // reset.
  task automatic refused_loading_trial();
    logic [31:0] data;
    bit error;
    longint address_edge;
    bus_acquire();
    wait_channels_quiet();
    pin_slot();
    est_rst_n = 0;
    wait_hclk(4);
    for (int k = 0; k < 2; k++) begin
      wait_hclk(8);
      ahb_transfer(1, k == 0 ? ADDRESS_LOADING : ADDRESS_CTRL, k == 0 ? REFUSED_LOADING : 32'h2, 3'd2, data, error,
                   address_edge);
      void'(judge_transfer(2, 1, k == 0 ? "LOADING write in an estimator reset" : "START in an estimator reset",
                           address_edge, response_edge, error, 0, 0));
    end
    hold_reset_pin(2);
    pin_slot();
    est_rst_n = 1;
    bus_release();
    wait_rx(100);
    for (int k = 0; k < 2; k++)
      expect_read(k == 0 ? ADDRESS_LOADING : ADDRESS_STATUS, 32'h0,
                  k == 0 ? "LOADING copy after a refused write" : "STATUS after a refused START");
    contrast_loading = REFUSED_LOADING;
    contrast_pending = 1;
  endtask

  // Capture restarts, pivot drops and estimator stops on one update, then carrier shutdown
  task automatic test_capture();
    logic [31:0] data;
    start_carriers();
    carrier_origin[3] = carrier_origin[2];
    carrier_twin = 1;
    set_receive_correlation();
    rx_mode = 1;
    sink_mode = 0;
    wait_rx(300);
    reg_write(ADDRESS_LOADING, 32'h0);
    refused_loading_trial();
    reg_write(ADDRESS_CTRL, 32'h2);
    fork
      begin
        for (int k = 0; k < 3; k++) begin
          wait_rx(300);
          @(negedge rx_clk);
          rx_pause = 3;
        end
        wait_rx(300);
        carrier_skip[1] = 2;
        wait_rx(400);
        correction_stop(5);
        wait_rx(3000);
        reg_write(ADDRESS_SHADOW + 12'd20, 32'h0000_1234);
        reg_write(ADDRESS_CTRL, 32'h2);
        for (int k = 0; k < 12; k++) begin
          wait_rx(int'($urandom_range(200, 1500)));
          pin_slot();
          est_stop = 1;
          wait_rx(int'($urandom_range(50, 800)));
          pin_slot();
          est_stop = 0;
        end
      end
      watch_updates(1, rx_count + 42000, 32'h0);
    join
    reg_read(ADDRESS_STATUS, data);
    if (!data[3])
      fail($sformatf("STATUS %h: DROPPED not set by a shadow write during the update", data));
    if (!data[0])
      fail($sformatf("STATUS %h: the START held during the update was not served", data));

    // Give the held update a loading that moves every coefficient at shift 0, so that a LOADING
    // write that never reaches the solver is seen. Loading 0 gives nearly the solution of the
    // small values that the other estimator commands carry.
    reg_write(ADDRESS_LOADING, HELD_LOADING);

    // Carrier shutdown
    pin_slot();
    ref_stop = 1;
    for (int c = 0; c < CARRIERS; c++)
      carrier_mode[c] = 0;
    wait_rx(400);
    check_fifo_status("carrier shutdown");
    expect_read(ADDRESS_FIFO_STATUS, 32'h0, "FIFO_STATUS after clearing");
    wait_rx(200);

    // The held update ends on weak carriers and a receive signal without noise, so that the
    // scale shift is 0 and the centred sums have few bits to lose. The correction reset comes
    // while the estimator reads a block, either the one captured after the restart or one
    // captured before the shutdown, and the update goes on with the block after the reset.
    carrier_amplitude = 600;
    peak_amplitude = 600;
    receive_noise = 0;
    start_carriers();
    carrier_origin[3] = carrier_origin[2];
    pin_slot();
    ref_stop = 0;
    wait_rx(1600);
    reg_read(ADDRESS_STATUS, data);
    if (!data[0])
      fail($sformatf("STATUS %h: the held update ended early", data));
    pulse_reset(1, 0);
    wait_rx(150);
    settle_set(3000, 0);
    watch_updates(1, rx_count + 42000, HELD_LOADING);
  endtask

  task automatic test_idle();
    coef_set_t set;
    rx_mode = 1;
    sink_mode = 0;
    set = '0;
    set[2 * regressor_count] = 16'sd321;
    set[2 * regressor_count + 1] = -16'sd456;
    pin_slot();
    ref_stop = 1;
    est_stop = 1;
    load_set(set);
    settle_set(2000, 0);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    wait_rx(6000);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
  endtask

  // A block made of known gains, solved by the model, must give those gains back.
  task automatic test_model();
    capture_block block;
    solution result;
    int gain [2][MAX_REGRESSORS];
    longint rail;
    int worst;
    int difference;
    block = new();
    block.stamp = 0;
    for (int r = 0; r < 2; r++)
      for (int j = 0; j < regressor_count; j++)
        gain[r][j] = int'($urandom_range(0, 4000)) - 2000;
    for (int n = 0; n < BLOCK_SAMPLES; n++) begin
      for (int j = 0; j < regressor_count; j++)
        block.regressors[n][j] = 16'($urandom_range(0, 9000));
      for (int r = 0; r < 2; r++) begin
        rail = 700 - 1400 * r;
        for (int j = 0; j < regressor_count; j++)
          rail += (longint'(gain[r][j]) * longint'(block.regressors[n][j])) >>> 16;
        block.data[n][16 * r +: 16] = sat16(rail);
      end
    end
    result = estimate(block, 32'h100);
    worst = 0;
    for (int r = 0; r < 2; r++)
      for (int j = 0; j < regressor_count; j++)
      begin
        difference = int'($signed(result.values[r * regressor_count + j])) - gain[r][j];
        if (difference < 0)
          difference = -difference;
        if (difference > worst)
          worst = difference;
      end
    $display("model solution: shift %0d pivot %h sat %0b worst gain error %0d, dc %0d %0d", result.shift,
             result.pivot, result.saturated, worst, $signed(result.values[2 * regressor_count]),
             $signed(result.values[2 * regressor_count + 1]));
    if (worst > 40 || result.pivot != 0)
      fail("the model's solver does not recover known gains");
    for (int n = 0; n < BLOCK_SAMPLES; n++)
      block.regressors[n][5] = block.regressors[n][4];
    result = estimate(block, 32'h0);
    $display("model solution with two equal regressors: pivot %h", result.pivot);
    if (result.pivot != 12'h020)
      fail("the model's solver kept a dependent regressor");
  endtask

  // MAIN
  initial begin
    rx_clk = 0;
    tx_clk = 0;
    hclk = 0;
    scan_clk = 0;
    rx_tdata = 0;
    rx_tvalid = 0;
    cor_tready = 0;
    car_tdata = '0;
    car_tvalid = '0;
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = 0;
    ref_stop = 0;
    cor_stop = 0;
    est_stop = 0;
    ctl_stop = 0;
    scan_en = 0;
    scan_in = 0;

    // RESET AT THE START
    // A two-state start can leave a reset synchronizer's output low from time 0, so that it
    // never falls, and a flop whose local clock gate stays closed through reset then keeps its
    // start value (sample_index behind its gate). With test_mode high the synchronizers pass
    // the pins straight through, so the pins fall there once, before any clock edge, and stay
    // asserted across the change back to functional mode.
    test_mode = 1;
    {hresetn, ref_rst_n, cor_rst_n, est_rst_n, ctl_rst_n} = '1;
    #0;
    {hresetn, ref_rst_n, cor_rst_n, est_rst_n, ctl_rst_n} = '0;
    #0;
    test_mode = 0;

    rx_count = 0;
    tx_count = 0;
    hclk_count = 0;
    rx_rise = 0;
    tx_rise = 0;
    hclk_rise = 0;
    rx_mode = 0;
    rx_valid_percent = 100;
    rx_pause = 0;
    rx_fired = 0;
    rx_correlated = 0;
    receive_noise = 1500;
    sink_mode = 0;
    sink_percent = 100;
    sink_stall = 0;
    carrier_twin = 0;
    carrier_amplitude = 12000;
    peak_amplitude = 32767;
    scan_phase = 0;
    scan_carriers = 0;
    scan_beat = 0;
    bus_locked = 0;
    check_regular_accepts = 0;
    last_accept_edge = 0;
    update_worst = 0;
    contrast_loading = 0;
    contrast_pending = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      carrier_mode[c] = 0;
      carrier_skip[c] = 0;
      carrier_origin[c] = 0;
      recent_envelope[c] = 0;
    end
    control_fall_edge = -1;
    response_edge = 0;
    data_phase_open = 0;
    transfer_abandoned = 0;
    gated_control_edge = 0;
    gated_edges_seen = 0;
    for (int r = 0; r < 2; r++) begin
      receive_dc[r] = 0;
      for (int c = 0; c < CARRIERS; c++)
        receive_gain[r][c] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", rx_period))
      rx_period = 10.851;
    period_ps = int'(rx_period * 1000.0);
    void'($urandom(seed));
    if (!$value$plusargs("tx_phase_ps=%d", tx_phase_ps))
      tx_phase_ps = int'($urandom_range(period_ps / 8, period_ps * 7 / 8));
    if (!$value$plusargs("limit_edges=%d", limit_edges))
      limit_edges = test_name == "bus" ? 200000 : 120000;
    model = new();
    control_view = new();
    estimator_view = new("estimator");
    correction_view = new("correction");
    copies = new(LOADING_RESET);
    estimator_crossing = new("estimator");
    correction_crossing = new("correction");
    if ($value$plusargs("error_limit=%d", error_limit))
      model.error_limit = error_limit;
    if ($test$plusargs("trace"))
      for (int c = 0; c < CARRIERS; c++)
        model.carriers[c].trace = 1;
    $display("test %s seed %0d rx period %0d ps tx phase %0d ps", test_name, seed, period_ps, tx_phase_ps);

    fork
      run_rx_clock();
      run_tx_clock();
      run_hclk();
      run_scan_clock();
    join_none
    clocks_started = 1;

    fork
      begin
        wait (rx_count >= limit_edges);
        fail($sformatf("watchdog: run not finished after %0d rx_clk cycles", limit_edges));
        finish_run();
      end
    join_none

    if (test_name == "scan_clock")
      scan_clock_phase();
    power_up(test_name == "random_start" ? 0 : 4);
    learn_taps();
    $display("taps %0d", tap_count);
    case (test_name)
      "workload": test_workload();
      "stops": test_stops(100);
      "resets": test_resets();
      "random_start": test_random_start();
      "alignment": test_alignment();
      "bus": test_bus();
      "swap": test_swap();
      "capture": test_capture();
      "idle": test_idle();
      "scan_clock": test_scan_clock();
      "correction_restarts": test_correction_restarts();
      "resets_during_stops": test_resets_during_stops();
      "model": test_model();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    int low;
    int high;
    int held;
    wait_rx(40);
    model.alignment_report(low, high, held);
    if (high >= 0) begin
      $display("alignment %0d to %0d rx_clk cycles over the run, %0d envelopes held across a reference stop",
               low, high, held);
      if (high - low > 1)
        fail($sformatf("carrier-pin-to-tap-0 alignment spans %0d to %0d cycles", low, high));
    end
    $display("samples accepted %0d, checked %0d, swaps %0d, errors %0d", model.accepted_total,
             model.output_total, model.swaps_resolved, model.errors);
    if (model.output_total == 0 && test_name != "bus" && test_name != "model")
      fail("no corrected sample was checked");
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
