`timescale 1ns/1ps
package im2c_model_pkg;

  // SIZES
  // Arrays are sized for the largest build. The tap count of the build under test is read
  // from the ID register before any carrier runs.
  localparam int MAX_TAPS = 4;
  localparam int CARRIERS = 4;
  localparam int MAX_REGRESSORS = CARRIERS * MAX_TAPS;
  localparam int MAX_SET_SIZE = 2 * MAX_REGRESSORS + 2;
  localparam int BLOCK_SAMPLES = 512;
  localparam int LATENCY = 7;
  localparam int FIFO_DEPTH = 8;
  localparam int PRIME_FILL = 4;
  localparam int BUILDER_STAGES = 4;
  localparam int RING = 64;

  typedef logic [MAX_REGRESSORS-1:0][15:0] regressors_t;
  typedef logic [MAX_SET_SIZE-1:0][15:0] coef_set_t;

  int tap_count;
  int regressor_count;
  int set_size;

  function automatic void set_tap_count(int taps);
    tap_count = taps;
    regressor_count = CARRIERS * taps;
    set_size = 2 * regressor_count + 2;
  endfunction
  typedef logic signed [127:0] wide_t;

  typedef struct {
    longint index;
    longint edge_number;
    logic [31:0] data;
    regressors_t regressors;
  } sample_record_t;

  typedef struct {
    longint start;
    coef_set_t set;
  } set_epoch_t;

  typedef struct {
    longint index;
    bit match_old;
    bit match_new;
  } pending_match_t;

  // NUMERICS
  function automatic logic [15:0] envelope(logic [31:0] sample);
    longint in_phase;
    longint quadrature;
    longint power;
    longint value;
    in_phase = longint'($signed(sample[15:0]));
    quadrature = longint'($signed(sample[31:16]));
    power = in_phase * in_phase + quadrature * quadrature;
    value = (power + 64'sd16384) >>> 15;
    if (value > 65535)
      value = 65535;
    return value[15:0];
  endfunction

  function automatic logic [15:0] sat16(longint value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [31:0] correct_sample(logic [31:0] sample, regressors_t regressors, coef_set_t set);
    logic [15:0] rail [2];
    longint acc;
    longint x;
    longint dc;
    for (int r = 0; r < 2; r++) begin
      acc = 0;
      x = (r == 0) ? longint'($signed(sample[15:0])) : longint'($signed(sample[31:16]));
      dc = longint'($signed(set[2 * regressor_count + r]));
      for (int j = 0; j < regressor_count; j++)
        acc += longint'($signed(set[r * regressor_count + j])) * longint'(regressors[j]);
      rail[r] = sat16(x - ((acc + 64'sd32768) >>> 16) - dc);
    end
    return {rail[1], rail[0]};
  endfunction

  function automatic wide_t clamp(wide_t value, int bits, inout bit saturated);
    wide_t high;
    wide_t low;
    high = (wide_t'(1) <<< (bits - 1)) - 1;
    low = -(wide_t'(1) <<< (bits - 1));
    if (value > high) begin
      saturated = 1;
      return high;
    end
    if (value < low) begin
      saturated = 1;
      return low;
    end
    return value;
  endfunction

  function automatic int bit_length(longint value);
    int length;
    length = 0;
    for (int b = 0; b < 64; b++)
      if (value[b])
        length = b + 1;
    return length;
  endfunction

  // ESTIMATION
  class capture_block;
    logic [31:0] data [BLOCK_SAMPLES];
    regressors_t regressors [BLOCK_SAMPLES];
    longint stamp;
  endclass

  class solution;
    coef_set_t values;
    logic [MAX_REGRESSORS-1:0] pivot;
    bit saturated;
    longint stamp;
    int shift;
    int cycles;
  endclass

  // SOLUTION LENGTH
  // Estimator cycles from the edge that ends accumulation to the edge that sets the complete
  // flag. A tap count without a table gives -1, which no measured length can match.
  function automatic int solution_cycles(int shift, logic [MAX_REGRESSORS-1:0] pivot);
    int base;
    int saving [MAX_REGRESSORS];
    case (tap_count)
      2: begin
        base = 1423;
        saving = '{89, 63, 42, 27, 16, 12, 20, 26, 0, 0, 0, 0, 0, 0, 0, 0};
      end
      3: begin
        base = 2797;
        saving = '{125, 91, 62, 39, 20, 10, 6, 3, 1, 0, 10, 24, 0, 0, 0, 0};
      end
      4: begin
        base = 4859;
        saving = '{161, 119, 82, 51, 24, 10, 6, 3, 1, 0, 0, 0, 0, 0, 6, 24};
      end
      default: return -1;
    endcase
    solution_cycles = base + shift;
    for (int j = 0; j < regressor_count; j++)
      if (pivot[j])
        solution_cycles -= saving[j];
  endfunction

  function automatic solution estimate(capture_block block, logic [31:0] loading);
    solution result;
    longint gram [MAX_REGRESSORS][MAX_REGRESSORS];
    longint cross_sum [2][MAX_REGRESSORS];
    longint sum_e [MAX_REGRESSORS];
    longint sum_x [2];
    longint centred [MAX_REGRESSORS][MAX_REGRESSORS];
    longint projected [2][MAX_REGRESSORS];
    longint a [MAX_REGRESSORS][MAX_REGRESSORS];
    longint b [2][MAX_REGRESSORS];
    longint u [MAX_REGRESSORS][MAX_REGRESSORS];
    longint l [MAX_REGRESSORS][MAX_REGRESSORS];
    longint d [MAX_REGRESSORS];
    bit dropped [MAX_REGRESSORS];
    wide_t z [MAX_REGRESSORS];
    wide_t y [MAX_REGRESSORS];
    wide_t w [MAX_REGRESSORS];
    wide_t acc_wide;
    longint acc;
    longint largest;
    longint loaded_shift;
    longint threshold;
    longint e_value;
    longint x_value;
    longint coefficient;
    longint dc_acc;
    int s;
    bit saturated;

    result = new();
    result.values = '0;
    result.pivot = '0;
    result.stamp = block.stamp;
    saturated = 0;

    // Sums
    for (int i = 0; i < regressor_count; i++) begin
      sum_e[i] = 0;
      for (int j = 0; j < regressor_count; j++)
        gram[i][j] = 0;
      cross_sum[0][i] = 0;
      cross_sum[1][i] = 0;
    end
    sum_x[0] = 0;
    sum_x[1] = 0;
    for (int n = 0; n < BLOCK_SAMPLES; n++) begin
      for (int r = 0; r < 2; r++) begin
        x_value = (r == 0) ? longint'($signed(block.data[n][15:0])) : longint'($signed(block.data[n][31:16]));
        sum_x[r] += x_value;
        for (int j = 0; j < regressor_count; j++)
          cross_sum[r][j] += x_value * longint'(block.regressors[n][j]);
      end
      for (int i = 0; i < regressor_count; i++) begin
        e_value = longint'(block.regressors[n][i]);
        sum_e[i] += e_value;
        for (int j = i; j < regressor_count; j++)
          gram[i][j] += e_value * longint'(block.regressors[n][j]);
      end
    end

    // Centring and loading
    for (int i = 0; i < regressor_count; i++)
      for (int j = i; j < regressor_count; j++) begin
        centred[i][j] = gram[i][j] - ((sum_e[i] * sum_e[j] + 256) >>> 9);
        centred[j][i] = centred[i][j];
      end
    for (int r = 0; r < 2; r++)
      for (int j = 0; j < regressor_count; j++)
        projected[r][j] = cross_sum[r][j] - ((sum_x[r] * sum_e[j] + 256) >>> 9);
    for (int j = 0; j < regressor_count; j++)
      centred[j][j] += longint'(loading);

    // Scaling
    largest = centred[0][0];
    for (int j = 1; j < regressor_count; j++)
      if (centred[j][j] > largest)
        largest = centred[j][j];
    s = (largest < 64'sd1073741824) ? 0 : bit_length(largest) - 30;
    result.shift = s;
    for (int i = 0; i < regressor_count; i++)
      for (int j = 0; j < regressor_count; j++)
        a[i][j] = longint'($signed(32'(centred[i][j] >>> s)));
    for (int r = 0; r < 2; r++)
      for (int j = 0; j < regressor_count; j++)
        b[r][j] = projected[r][j] >>> s;
    loaded_shift = longint'(loading) >>> s;

    // Factorization
    for (int i = 0; i < regressor_count; i++) begin
      d[i] = 0;
      dropped[i] = 0;
      for (int j = 0; j < regressor_count; j++) begin
        u[i][j] = 0;
        l[i][j] = 0;
      end
    end
    result.pivot = '0;
    for (int j = 0; j < regressor_count; j++) begin
      for (int i = j + 1; i < regressor_count; i++) begin
        acc = a[i][j];
        for (int k = 0; k < j; k++)
          acc -= (u[i][k] * l[j][k]) >>> 27;
        u[i][j] = longint'(clamp(wide_t'(acc), 32, saturated));
      end
      acc = a[j][j];
      for (int k = 0; k < j; k++)
        acc -= (u[j][k] * l[j][k]) >>> 27;
      d[j] = longint'(clamp(wide_t'(acc), 32, saturated));
      threshold = loaded_shift + (a[j][j] >>> 10);
      if (d[j] <= threshold) begin
        dropped[j] = 1;
        result.pivot[j] = 1;
        d[j] = 0;
        for (int i = j + 1; i < regressor_count; i++) begin
          u[i][j] = 0;
          l[i][j] = 0;
        end
      end else begin
        for (int i = j + 1; i < regressor_count; i++)
          l[i][j] = longint'(clamp((wide_t'(u[i][j]) <<< 27) / wide_t'(d[j]), 32, saturated));
      end
    end

    // Solution for each rail
    for (int r = 0; r < 2; r++) begin
      for (int j = 0; j < regressor_count; j++) begin
        acc_wide = wide_t'(b[r][j]);
        for (int k = 0; k < j; k++)
          acc_wide -= (wide_t'(l[j][k]) * z[k]) >>> 27;
        z[j] = clamp(acc_wide, 48, saturated);
      end
      for (int j = 0; j < regressor_count; j++)
        y[j] = (d[j] == 0) ? wide_t'(0) : clamp((z[j] <<< 20) / wide_t'(d[j]), 48, saturated);
      for (int j = regressor_count - 1; j >= 0; j--) begin
        acc_wide = y[j];
        for (int k = regressor_count - 1; k > j; k--)
          acc_wide -= (wide_t'(l[k][j]) * w[k]) >>> 27;
        w[j] = dropped[j] ? wide_t'(0) : clamp(acc_wide, 48, saturated);
      end
      for (int j = 0; j < regressor_count; j++)
        result.values[r * regressor_count + j] = sat16(longint'((w[j] + 8) >>> 4));
    end

    // DC terms from the saturated coefficients
    for (int r = 0; r < 2; r++) begin
      dc_acc = sum_x[r] * 65536;
      for (int j = 0; j < regressor_count; j++) begin
        coefficient = longint'($signed(result.values[r * regressor_count + j]));
        dc_acc -= coefficient * sum_e[j];
      end
      result.values[2 * regressor_count + r] = sat16((dc_acc + 64'sd16777216) >>> 25);
    end

    result.saturated = saturated;
    result.cycles = solution_cycles(s, result.pivot);
    return result;
  endfunction

  // DOMAIN VIEWS
  // Reset release flops, stop synchronizer and root gate enable of one domain, as the
  // specification's cycle timing gives them. look() gives the values just before an edge.
  class domain_view;
    bit release_first;
    bit release_second;
    bit stop_first;
    bit stop_second;
    bit enable;
    bit gated_before;
    bit in_reset;
    bit stopping;
    bit running;
    bit gated;
    bit restart;

    function new();
      hold_reset();
      look();
    endfunction

    function void hold_reset();
      release_first = 0;
      release_second = 0;
      stop_first = 0;
      stop_second = 0;
      enable = 1;
      gated_before = 1;
    endfunction

    function void look();
      in_reset = !release_second;
      stopping = stop_second;
      running = enable;
      gated = enable;
      restart = enable && !gated_before;
    endfunction

    function void advance(bit reset_pin_n, bit stop_pin, bit safe);
      bit enable_next;
      if (!reset_pin_n) begin
        hold_reset();
        return;
      end
      enable_next = in_reset ? 1'b1 : (!stopping || !safe);
      if (in_reset) begin
        stop_first = 0;
        stop_second = 0;
      end else begin
        stop_second = stop_first;
        stop_first = stop_pin;
      end
      release_second = release_first;
      release_first = 1;
      gated_before = gated;
      enable = enable_next;
    endfunction
  endclass

  // A domain's own synchronized reset, seen in another domain through two flops of that
  // domain's clock. It acts from the third edge after the reset pin falls up to the second
  // edge after the domain's own reset is released.
  class reset_seen_view;
    bit first;
    bit second;
    bit seen;

    function new();
      first = 1;
      second = 1;
      seen = 1;
    endfunction

    function void look();
      seen = second;
    endfunction

    function void advance(bit in_reset);
      second = first;
      first = in_reset;
    endfunction
  endclass

  // DESIGN PROBES
  // Written by the probe module that the project's own RTL runs bind into the testbench. The
  // sign-off build has no probe module, so probes_bound stays 0 there and the bench keeps to
  // the checks that the ports allow.
  bit probes_bound;
  bit estimator_request_shown;                 // request synchronizer output at the estimator end
  bit correction_request_shown;                // and at the correction end
  bit estimator_acknowledge_shown;             // acknowledge synchronizer output in the register file
  bit correction_acknowledge_shown;
  longint control_gated_edges;                 // rising edges of the control domain's gated clock
  int solution_length [int];                   // estimator cycles of each solution, by UPDATES value

  // COMMAND CROSSINGS
  // One command sent from the control domain into the estimator or the correction domain. A
  // command that the destination's request synchronizer has shown takes effect exactly once,
  // unless the destination is reset before taking it. Otherwise it is discarded. With the
  // probes the bench reports each rise of the synchronizer output. Without them the outcome
  // is judged from the bus response alone: a write that got OKAY was shown.
  typedef enum int {EFFECT_NONE, EFFECT_ONCE, EFFECT_EITHER} effect_t;

  // What a destination reset does to the effect of a command taken before it
  typedef enum int {EFFECT_KEPT, EFFECT_ERASED, EFFECT_MAY_STAY} reset_outcome_t;

  class command_crossing;
    string channel;
    bit probed;
    bit watching;
    bit request_before;
    int shown;
    longint show_edge;
    bit reset_fell;
    bit reset_after_show;
    bit answered;
    bit answered_okay;
    bit answered_before_reset;

    function new(string name);
      channel = name;
      request_before = 0;
      open();
      close();
    endfunction

    function void open();
      probed = probes_bound;
      watching = 1;
      shown = 0;
      show_edge = -1;
      reset_fell = 0;
      reset_after_show = 0;
      answered = 0;
      answered_okay = 0;
      answered_before_reset = 0;
    endfunction

    function void close();
      watching = 0;
    endfunction

    // Called once per destination edge with the synchronizer output after that edge
    function void destination_edge(longint edge_number, bit request_shown);
      if (watching && request_shown && !request_before) begin
        shown++;
        show_edge = edge_number;
        reset_after_show = 0;
      end
      request_before = request_shown;
    endfunction

    function void destination_reset();
      if (!watching)
        return;
      reset_fell = 1;
      reset_after_show = shown > 0;
      answered_before_reset = answered;
    endfunction

    function void source_answered(bit okay);
      answered = 1;
      answered_okay = okay;
    endfunction

    // A destination reset after the show leaves the effect open while the source has not
    // been answered, because the take edge is not visible at the ports.
    function effect_t expected(reset_outcome_t outcome);
      if (!probed) begin
        if (!reset_fell)
          return answered_okay ? EFFECT_ONCE : EFFECT_EITHER;
        if (!answered_before_reset)
          return EFFECT_EITHER;
      end else begin
        if (shown == 0)
          return EFFECT_NONE;
        if (!reset_after_show)
          return EFFECT_ONCE;
      end
      case (outcome)
        EFFECT_KEPT: return answered_before_reset ? EFFECT_ONCE : EFFECT_EITHER;
        EFFECT_ERASED: return EFFECT_NONE;
        default: return EFFECT_EITHER;
      endcase
    endfunction

    // Returns an empty string when the observed effect follows the rule.
    function string check(reset_outcome_t outcome, bit effect_seen, string what);
      effect_t rule;
      string detail;
      rule = expected(outcome);
      if (shown > 1)
        return $sformatf("%s: the %s synchronizer showed one command %0d times", what, channel, shown);
      if (rule == EFFECT_NONE && effect_seen) begin
        detail = "its destination was reset after taking it";
        if (probed && shown == 0)
          detail = "the synchronizer never showed it";
        return $sformatf("%s: took effect in the %s domain, but %s", what, channel, detail);
      end
      if (rule == EFFECT_ONCE && !effect_seen) begin
        detail = "its write got OKAY";
        if (probed)
          detail = $sformatf("the synchronizer showed it at edge %0d", show_edge);
        if (reset_after_show || (!probed && reset_fell))
          detail = {detail, ", and the source was answered before the destination reset"};
        return $sformatf("%s: no effect in the %s domain, but %s", what, channel, detail);
      end
      return "";
    endfunction
  endclass

  // REGISTER FILE VIEW OF A DOMAIN RESET
  // The estimator or correction domain's reset as the register file sees it, edge by hclk
  // edge. The domain's own reset is released on the second edge of its free clock after the
  // pin rises, and two hclk flops, held at "running" while the control domain is in reset,
  // carry it to the register file. It therefore sees the reset from edge F, the third hclk
  // edge after the pin falls, up to and including edge L, the second after the own release.
  typedef enum int {ANSWER_OKAY, ANSWER_ERROR, ANSWER_EITHER} answer_t;

  class far_reset_view;
    string name;
    bit release_first;
    bit released;
    realtime released_at;
    bit first;
    bit second;
    bit first_unsure;
    bit second_unsure;
    bit seen [longint];                        // in reset as seen on the edge
    bit unsure [longint];                      // an hclk edge met the own release in one time step
    bit acknowledge [longint];                 // acknowledge synchronizer output on the edge, probed
    longint decided;                           // D, F and L of the last judged transfer
    longint fall_edge;
    longint last_edge;

    function new(string domain);
      name = domain;
      release_first = 0;
      released = 0;
      released_at = 0;
      control_reset();
    endfunction

    function void pin_fall();
      release_first = 0;
      released = 0;
      released_at = $realtime;
    endfunction

    // Free clock edge of the domain, with the reset pin as it stands
    function void domain_edge(bit reset_pin_n);
      if (!reset_pin_n)
        return;
      if (release_first && !released) begin
        released = 1;
        released_at = $realtime;
      end
      release_first = 1;
    endfunction

    function void control_reset();
      first = 0;
      second = 0;
      first_unsure = 0;
      second_unsure = 0;
    endfunction

    function void hclk_edge(longint edge_number, bit control_in_reset);
      seen[edge_number] = second;
      unsure[edge_number] = second_unsure;
      if (control_in_reset) begin
        control_reset();
        return;
      end
      second = first;
      second_unsure = first_unsure;
      first = !released;
      first_unsure = released_at == $realtime;
    endfunction

    function void acknowledge_edge(longint edge_number, bit shown);
      acknowledge[edge_number] = shown;
    endfunction

    function bit seen_on(longint edge_number);
      return seen.exists(edge_number) && seen[edge_number];
    endfunction

    function bit unsure_on(longint edge_number);
      return unsure.exists(edge_number) && unsure[edge_number];
    endfunction

    // Sets fall_edge and last_edge to the run of reset edges around the decision edge: the
    // run that holds it, or else the run before it (last_edge) and the one after it
    // (fall_edge, searched up to the given edge). -1 where there is none.
    function void locate(longint decide, longint search_to);
      decided = decide;
      fall_edge = -1;
      last_edge = -1;
      if (seen_on(decide)) begin
        fall_edge = decide;
        while (seen_on(fall_edge - 1))
          fall_edge--;
        last_edge = decide;
        while (seen.exists(last_edge + 1) && seen[last_edge + 1])
          last_edge++;
        if (!seen.exists(last_edge + 1))
          last_edge = -1;
        return;
      end
      for (longint e = decide - 1; e > decide - 64 && seen.exists(e); e--)
        if (seen[e]) begin
          last_edge = e;
          break;
        end
      for (longint e = decide + 1; e <= search_to; e++)
        if (seen_on(e)) begin
          fall_edge = e;
          break;
        end
    endfunction

    // Answer that the interface allows to a transfer to a register of this domain that the
    // register file decides on edge decide and that ends on edge response. A read decided
    // before F is forwarded, and gets OKAY only if the domain's acknowledge is seen on or
    // before F, which only the probes show. Without them either answer is allowed.
    function answer_t allowed(longint decide, bit write, longint response, bit probed);
      locate(decide, response);
      if (unsure_on(decide))
        return ANSWER_EITHER;
      if (seen_on(decide))
        return ANSWER_ERROR;
      if (write || fall_edge < 0)
        return ANSWER_OKAY;
      if (unsure_on(fall_edge) || !probed)
        return ANSWER_EITHER;
      for (longint e = decide + 1; e <= fall_edge; e++)
        if (acknowledge.exists(e) && acknowledge[e])
          return ANSWER_OKAY;
      return ANSWER_ERROR;
    endfunction
  endclass

  // REGISTER FILE COPIES
  // CTRL.AUTO and LOADING as the register file keeps them, and as the estimator uses them. A
  // copy changes only with a write that completes with OKAY, and the estimator takes both
  // again after its own reset and after a control reset.
  class control_copies;
    bit auto_update;
    logic [31:0] loading;
    bit estimator_auto;
    logic [31:0] estimator_loading;

    function new(logic [31:0] loading_reset);
      reset(loading_reset);
    endfunction

    function void reset(logic [31:0] loading_reset);
      auto_update = 0;
      loading = loading_reset;
      resend();
    endfunction

    function void write_okay(bit is_ctrl, logic [31:0] value);
      if (is_ctrl) begin
        auto_update = value[0];
        estimator_auto = value[0];
      end else begin
        loading = value;
        estimator_loading = value;
      end
    endfunction

    function void resend();
      estimator_auto = auto_update;
      estimator_loading = loading;
    endfunction
  endclass

  // CARRIER PATH
  class carrier_path;
    int number;
    bit trace;
    logic [15:0] tap_history [64][MAX_TAPS];

    bit stage_valid [BUILDER_STAGES];
    logic [15:0] stage_envelope [BUILDER_STAGES];
    bit stage_mark [BUILDER_STAGES];
    longint stage_take [BUILDER_STAGES];
    bit stage_held [BUILDER_STAGES];
    int since_sample;
    bit first_after_reset;
    bit pending_mark;

    logic [15:0] entry_envelope [RING];
    bit entry_mark [RING];
    longint entry_take [RING];
    bit entry_held [RING];
    longint write_pointer;
    longint read_pointer;
    longint write_seen_first;
    longint write_seen;
    longint read_seen_first;
    longint read_seen;

    bit primed;
    bit flushing;
    int phase;
    logic [15:0] taps [MAX_TAPS];
    bit overflow;                              // sticky bit of FIFO_STATUS
    bit overflow_flag;                         // write side, held until the read side takes it
    bit overflow_first;                        // read side synchronizer
    bit overflow_second;
    bit underflow;
    int prime_changes;

    int align_min;
    int align_max;
    int align_count;
    int held_deliveries;
    int held_align_max;

    function new(int carrier);
      number = carrier;
      write_pointer = 0;
      read_pointer = 0;
      write_seen_first = 0;
      write_seen = 0;
      read_seen_first = 0;
      read_seen = 0;
      overflow = 0;
      overflow_flag = 0;
      overflow_first = 0;
      overflow_second = 0;
      underflow = 0;
      prime_changes = 0;
      align_min = 1 << 30;
      align_max = -1;
      align_count = 0;
      held_deliveries = 0;
      held_align_max = 0;
      builder_reset();
      clear_line();
    endfunction

    function void builder_reset();
      for (int k = 0; k < BUILDER_STAGES; k++) begin
        stage_valid[k] = 0;
        stage_envelope[k] = 0;
        stage_mark[k] = 0;
        stage_take[k] = 0;
        stage_held[k] = 0;
      end
      since_sample = 3;
      first_after_reset = 1;
      pending_mark = 1;
    endfunction

    function void clear_line();
      if (primed)
        prime_changes++;
      primed = 0;
      flushing = 0;
      phase = 0;
      for (int t = 0; t < tap_count; t++)
        taps[t] = 0;
    endfunction

    function int fill();
      return int'(write_seen - read_pointer);
    endfunction

    // Reference domain edge
    function void tx_edge(bit in_reset, bit gated, bit restart, bit far_reset_seen, bit valid,
                          logic [31:0] data, longint rx_edges);
      int slot;

      // Only the write side's view of the correction reset clears the flag, on every edge,
      // whether the reference domain is in reset, stopped or running.
      if (far_reset_seen)
        overflow_flag = 0;

      if (in_reset) begin
        builder_reset();
      end else if (gated) begin
        if (restart)
          for (int k = 0; k < BUILDER_STAGES; k++)
            stage_valid[k] = 0;
        if (stage_valid[BUILDER_STAGES - 1]) begin
          // While the correction reset is seen, the read side follows the write pointer and
          // nothing is dropped.
          if (write_pointer - read_seen >= FIFO_DEPTH && !far_reset_seen) begin
            if (trace)
              $display("trace carrier %0d: overflow", number);
            overflow_flag = 1;
            pending_mark = 1;
          end else begin
            slot = int'(write_pointer % RING);
            entry_envelope[slot] = stage_envelope[BUILDER_STAGES - 1];
            entry_mark[slot] = stage_mark[BUILDER_STAGES - 1] || pending_mark;
            entry_take[slot] = stage_take[BUILDER_STAGES - 1];
            entry_held[slot] = stage_held[BUILDER_STAGES - 1];
            pending_mark = 0;
            write_pointer++;
          end
        end
        if (far_reset_seen || restart)
          pending_mark = 1;
        for (int k = BUILDER_STAGES - 1; k > 0; k--) begin
          stage_valid[k] = stage_valid[k - 1];
          stage_envelope[k] = stage_envelope[k - 1];
          stage_mark[k] = stage_mark[k - 1];
          stage_take[k] = stage_take[k - 1];
          stage_held[k] = stage_held[k - 1];
        end
        if (since_sample < 3)
          since_sample++;
        stage_valid[0] = valid;
        stage_envelope[0] = envelope(data);
        stage_mark[0] = first_after_reset || restart || since_sample != 2;
        stage_take[0] = rx_edges;
        stage_held[0] = 0;
        if (valid) begin
          since_sample = 0;
          first_after_reset = 0;
        end
      end else begin
        for (int k = 0; k < BUILDER_STAGES; k++)
          if (stage_valid[k])
            stage_held[k] = 1;
      end
      read_seen = read_seen_first;
      read_seen_first = read_pointer;
    endfunction

    function void flush();
      if (trace && (primed || read_pointer != write_seen))
        $display("trace carrier %0d: flush from %0d to %0d, fill %0d", number, read_pointer, write_seen, fill());
      read_pointer = write_seen;
      clear_line();
      flushing = 1;
    endfunction

    // A correction restart enters the flush without stepping. Each later edge steps the
    // read pointer while the synchronized write pointer is ahead, and the flush ends on the
    // edge on which at most one entry was ahead.
    function void restart_flush();
      if (trace)
        $display("trace carrier %0d: restart flush from %0d towards %0d", number, read_pointer, write_seen);
      clear_line();
      flushing = 1;
    endfunction

    function void flush_step();
      int ahead;
      ahead = fill();
      if (ahead > 0)
        read_pointer++;
      if (ahead <= 1)
        flushing = 0;
    endfunction

    // The read side takes the flag through two gated edges and sets the sticky bit on the
    // third, so an overflow during a correction stop shows from the restart. The flag falls
    // here at once, where the design holds it until the acknowledge has crossed back, so a
    // drop in those few cycles sets the bit a little later in the design.
    function void overflow_edge();
      if (overflow_second) begin
        overflow = 1;
        overflow_flag = 0;
        overflow_first = 0;
        overflow_second = 0;
      end else begin
        overflow_second = overflow_first;
        overflow_first = overflow_flag;
      end
    endfunction

    function void overflow_reset();
      overflow_first = 0;
      overflow_second = 0;
    endfunction

    // While the reference reset is seen and the correction domain is stopped, only the read
    // pointer moves, to the synchronized write pointer. The rest of the read side waits for
    // the restart edge.
    function void follow_write();
      if (trace && read_pointer != write_seen)
        $display("trace carrier %0d: read pointer follows the reference reset from %0d to %0d", number,
                 read_pointer, write_seen);
      read_pointer = write_seen;
    endfunction

    function void note(longint rx_edges);
      for (int t = 0; t < tap_count; t++)
        tap_history[rx_edges % 64][t] = taps[t];
    endfunction

    function void deliver(longint rx_edges);
      int slot;
      int alignment;
      slot = int'(read_pointer % RING);
      for (int t = tap_count - 1; t > 0; t--)
        taps[t] = taps[t - 1];
      taps[0] = entry_envelope[slot];
      alignment = int'(rx_edges - entry_take[slot]);
      if (entry_held[slot]) begin
        held_deliveries++;
        if (alignment > held_align_max)
          held_align_max = alignment;
      end else begin
        align_count++;
        if (alignment < align_min)
          align_min = alignment;
        if (alignment > align_max)
          align_max = alignment;
      end
      read_pointer++;
    endfunction

    // Correction domain gated edge, outside flush
    function void read_edge(longint rx_edges);
      int slot;
      bit older_run;
      if (flushing) begin
        flush_step();
        return;
      end
      if (!primed) begin
        older_run = 0;
        for (int k = 1; k < PRIME_FILL; k++)
          if (read_pointer + k < write_seen && entry_mark[int'((read_pointer + k) % RING)])
            older_run = 1;
        if (older_run) begin
          if (trace)
            $display("trace carrier %0d: entry %0d of an older run discarded at rx edge %0d", number,
                     read_pointer, rx_edges);
          read_pointer++;
        end else if (fill() >= PRIME_FILL) begin
          if (trace)
            $display("trace carrier %0d: primed at rx edge %0d, entry %0d mark %0b", number, rx_edges,
                     read_pointer, entry_mark[int'(read_pointer % RING)]);
          deliver(rx_edges);
          primed = 1;
          prime_changes++;
          phase = 0;
        end
        return;
      end
      phase++;
      if (phase < 2)
        return;
      phase = 0;
      slot = int'(read_pointer % RING);
      if (fill() <= 0) begin
        if (trace)
          $display("trace carrier %0d: underflow at rx edge %0d", number, rx_edges);
        underflow = 1;
        clear_line();
      end else if (entry_mark[slot]) begin
        if (trace)
          $display("trace carrier %0d: run mark at rx edge %0d, fill %0d", number, rx_edges, fill());
        clear_line();
      end else begin
        deliver(rx_edges);
      end
    endfunction

    function void rx_sync();
      write_seen = write_seen_first;
      write_seen_first = write_pointer;
    endfunction
  endclass

  // REFERENCE MODEL
  class reference_model;
    carrier_path carriers [CARRIERS];
    domain_view reference;
    domain_view correction;
    reset_seen_view reference_reset_in_rx;
    reset_seen_view correction_reset_in_tx;

    longint rx_edges;
    longint tx_edges;
    int errors;
    int error_limit;
    int check_from_edge;

    // Receive and corrected-out streams
    longint next_index;
    bit accepted_before;
    bit reset_before;                          // the previous edge was in correction reset
    bit accepted_now;
    sample_record_t outstanding [$];
    sample_record_t history [$];
    bit output_waiting;
    logic [31:0] output_waiting_data;
    longint last_stall_edge;
    longint accepted_total;
    longint output_total;
    int latency_worst;
    longint cadence_first_edge;
    longint cadence_last_edge;
    longint cadence_count;
    longint cadence_from_edge;
    int ready_checks;

    // Coefficient sets seen by the corrected samples
    set_epoch_t epochs [$];
    bit has_pending;
    coef_set_t pending_set;
    pending_match_t unresolved [$];
    bit pending_seen_new;
    bit shadow_complete;
    coef_set_t shadow_set;
    longint swaps_resolved;

    function new();
      for (int c = 0; c < CARRIERS; c++)
        carriers[c] = new(c);
      reference = new();
      correction = new();
      reference_reset_in_rx = new();
      correction_reset_in_tx = new();
      rx_edges = 0;
      tx_edges = 0;
      errors = 0;
      error_limit = 40;
      check_from_edge = 3;
      next_index = 0;
      accepted_before = 0;
      reset_before = 1;
      accepted_now = 0;
      output_waiting = 0;
      output_waiting_data = 0;
      last_stall_edge = -1000;
      accepted_total = 0;
      output_total = 0;
      latency_worst = 0;
      cadence_first_edge = -1;
      cadence_last_edge = -1;
      cadence_count = 0;
      cadence_from_edge = 1 << 40;
      ready_checks = 0;
      has_pending = 0;
      pending_set = '0;
      pending_seen_new = 0;
      shadow_complete = 0;
      shadow_set = '0;
      swaps_resolved = 0;
      new_epoch();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR at rx_clk edge %0d: %s", rx_edges, message);
    endfunction

    function void new_epoch();
      set_epoch_t first;
      epochs.delete();
      first.start = 0;
      first.set = '0;
      epochs.push_back(first);
      unresolved.delete();
      pending_seen_new = 0;
    endfunction

    function regressors_t current_regressors();
      regressors_t value;
      value = '0;
      for (int c = 0; c < CARRIERS; c++)
        for (int t = 0; t < tap_count; t++)
          value[c * tap_count + t] = carriers[c].taps[t];
      return value;
    endfunction

    function coef_set_t set_for(longint index);
      for (int k = epochs.size() - 1; k >= 0; k--)
        if (epochs[k].start <= index)
          return epochs[k].set;
      return epochs[0].set;
    endfunction

    // Asynchronous reset assertion
    function void reference_reset_fall();
      reference.hold_reset();
      for (int c = 0; c < CARRIERS; c++)
        carriers[c].builder_reset();
    endfunction

    function void correction_reset_fall(bit estimator_running);
      correction.hold_reset();
      outstanding.delete();
      history.delete();
      next_index = 0;
      accepted_before = 0;
      reset_before = 1;
      output_waiting = 0;
      for (int c = 0; c < CARRIERS; c++)
        carriers[c].clear_line();
      new_epoch();
      for (int c = 0; c < CARRIERS; c++) begin
        carriers[c].overflow = 0;
        carriers[c].underflow = 0;
      end
      if (!estimator_running)
        shadow_complete = 0;
      has_pending = shadow_complete;
      pending_set = shadow_set;
    endfunction

    function void estimator_reset_fall();
      shadow_complete = 0;
    endfunction

    // Reference domain edge
    function void tx_edge(bit reference_reset_n, bit reference_stop,
                          bit [CARRIERS-1:0] valid, logic [CARRIERS-1:0][31:0] data);
      tx_edges++;
      reference.look();
      correction_reset_in_tx.look();
      for (int c = 0; c < CARRIERS; c++)
        carriers[c].tx_edge(reference.in_reset, reference.gated, reference.restart,
                            correction_reset_in_tx.seen, valid[c], data[c], rx_edges);
      reference.advance(reference_reset_n, reference_stop, 1'b1);
      correction_reset_in_tx.advance(!correction.release_second);
    endfunction

    // Correction domain edge: port rules, scoreboard and read sides
    function void rx_edge(bit correction_reset_n, bit correction_stop,
                          bit rx_tvalid, bit rx_tready, logic [31:0] rx_tdata,
                          bit cor_tvalid, bit cor_tready, logic [31:0] cor_tdata);
      bit must_low;
      bit safe;
      bit transfer_out;
      sample_record_t record;
      int latency;

      rx_edges++;
      correction.look();
      reference_reset_in_rx.look();
      safe = outstanding.size() == 0;
      accepted_now = 0;

      // Receive handshake rules
      // The first receive transfer after a correction reset is on the fourth edge after
      // the pin rises, one edge after the domain's first active edge, and the first after a
      // restart is on the edge after the restart edge.
      must_low = correction.in_reset || reset_before || !correction.running || correction.stopping ||
                 correction.restart || accepted_before;
      if (rx_edges >= check_from_edge) begin
        if (rx_tready && must_low)
          fail($sformatf("rx_tready high (reset %0b first active edge %0b running %0b stopping %0b restart %0b accepted before %0b)",
                         correction.in_reset, reset_before && !correction.in_reset, correction.running,
                         correction.stopping, correction.restart, accepted_before));
        if (!must_low && outstanding.size() <= 3 && !rx_tready)
          fail($sformatf("rx_tready low with %0d samples outstanding", outstanding.size()));
        if (cor_tvalid && (correction.in_reset || !correction.running))
          fail("cor_tvalid high while the correction domain is in reset or stopped");
        ready_checks++;
      end

      // Accepted sample
      // The restart edge clears the delay lines, so a sample taken there, against the rule
      // above, is judged with zero taps and not with the taps frozen at the stop.
      if (rx_tvalid && rx_tready && !correction.in_reset) begin
        record.index = next_index;
        record.edge_number = rx_edges;
        record.data = rx_tdata;
        record.regressors = correction.restart ? regressors_t'('0) : current_regressors();
        outstanding.push_back(record);
        history.push_back(record);
        next_index++;
        accepted_now = 1;
        accepted_total++;
        if (rx_edges >= cadence_from_edge) begin
          if (cadence_first_edge < 0)
            cadence_first_edge = rx_edges;
          cadence_last_edge = rx_edges;
          cadence_count++;
        end
      end

      // Corrected sample
      transfer_out = cor_tvalid && cor_tready && rx_edges >= check_from_edge;
      if (output_waiting && rx_edges >= check_from_edge) begin
        if (!cor_tvalid)
          fail("cor_tvalid fell before the transfer");
        else if (cor_tdata != output_waiting_data)
          fail($sformatf("cor_tdata changed during a stall: %h to %h", output_waiting_data, cor_tdata));
      end
      if (!cor_tready)
        last_stall_edge = rx_edges;
      output_waiting = cor_tvalid && !cor_tready && !correction.in_reset;
      output_waiting_data = cor_tdata;
      if (transfer_out) begin
        if (outstanding.size() == 0) begin
          fail($sformatf("corrected sample %h with no receive sample outstanding", cor_tdata));
        end else begin
          record = outstanding.pop_front();
          latency = int'(rx_edges - record.edge_number);
          if (latency < LATENCY)
            fail($sformatf("sample %0d left after %0d cycles", record.index, latency));
          else if (latency > LATENCY && last_stall_edge < record.edge_number - 20)
            fail($sformatf("sample %0d left after %0d cycles with cor_tready high", record.index, latency));
          if (latency > latency_worst)
            latency_worst = latency;
          check_output(record, cor_tdata);
          output_total++;
        end
      end

      // Read sides
      for (int c = 0; c < CARRIERS; c++) begin
        if (correction.in_reset) begin
          carriers[c].flush();
          carriers[c].overflow_reset();
        end else if (correction.gated) begin
          carriers[c].overflow_edge();
          if (reference_reset_in_rx.seen)
            carriers[c].flush();
          else if (correction.restart)
            carriers[c].restart_flush();
          else
            carriers[c].read_edge(rx_edges);
        end else if (reference_reset_in_rx.seen) begin
          carriers[c].follow_write();
        end
      end
      for (int c = 0; c < CARRIERS; c++) begin
        carriers[c].rx_sync();
        carriers[c].note(rx_edges);
      end

      correction.advance(correction_reset_n, correction_stop, safe);
      reference_reset_in_rx.advance(!reference.release_second);
      accepted_before = accepted_now;
      reset_before = correction.in_reset;
    endfunction

    // SCOREBOARD
    // After a mismatch, finds which tap history the corrected sample fits, to tell a
    // timing difference from a value difference.
    function void explain(sample_record_t record, logic [31:0] actual, coef_set_t set);
      regressors_t trial;
      string found;
      found = "";
      for (int carrier = -1; carrier < CARRIERS; carrier++)
        for (int offset = -12; offset <= 6; offset++) begin
          if (offset == 0 || record.edge_number + offset - 1 > rx_edges || rx_edges - (record.edge_number + offset - 1) >= 60)
            continue;
          trial = record.regressors;
          for (int c = 0; c < CARRIERS; c++)
            if (carrier < 0 || c == carrier)
              for (int t = 0; t < tap_count; t++)
                trial[c * tap_count + t] = carriers[c].tap_history[(record.edge_number + offset - 1) % 64][t];
          if (correct_sample(record.data, trial, set) == actual)
            found = {found, $sformatf(" carrier %0d taps %0d cycles away;", carrier, offset)};
        end
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        trial = record.regressors;
        for (int t = 0; t < tap_count; t++)
          trial[carrier * tap_count + t] = 0;
        if (correct_sample(record.data, trial, set) == actual)
          found = {found, $sformatf(" carrier %0d taps zero;", carrier)};
      end
      if (correct_sample(record.data, '0, set) == actual)
        found = {found, " all taps zero;"};
      $display("  model taps %h, fits:%s", record.regressors, found == "" ? " none of the timing trials" : found);
    endfunction

    function void check_output(sample_record_t record, logic [31:0] actual);
      logic [31:0] expect_old;
      logic [31:0] expect_new;
      pending_match_t match;
      expect_old = correct_sample(record.data, record.regressors, set_for(record.index));
      if (!has_pending || record.index < epochs[epochs.size() - 1].start) begin
        if (actual != expect_old) begin
          fail($sformatf("sample %0d accepted at edge %0d: got %h expected %h (in %h)",
                         record.index, record.edge_number, actual, expect_old, record.data));
          if (errors <= error_limit)
            explain(record, actual, set_for(record.index));
        end
        return;
      end
      expect_new = correct_sample(record.data, record.regressors, pending_set);
      match.index = record.index;
      match.match_old = actual == expect_old;
      match.match_new = actual == expect_new;
      if (!match.match_old && !match.match_new) begin
        fail($sformatf("sample %0d accepted at edge %0d: got %h, old set %h, new set %h (in %h)",
                       record.index, record.edge_number, actual, expect_old, expect_new, record.data));
        return;
      end
      if (match.match_new && !match.match_old)
        pending_seen_new = 1;
      if (pending_seen_new && !match.match_new)
        fail($sformatf("sample %0d went back to the old set after the new one", record.index));
      unresolved.push_back(match);
    endfunction

    function void begin_pending(coef_set_t set);
      if (has_pending)
        fail("a second coefficient set was announced before the first was resolved");
      has_pending = 1;
      pending_set = set;
      pending_seen_new = 0;
      unresolved.delete();
    endfunction

    // The active set was replaced; stamp is the first sample that used it.
    function void resolve_swap(longint stamp);
      set_epoch_t epoch;
      if (!has_pending) begin
        fail("swap with no set pending");
        return;
      end
      if (stamp < epochs[epochs.size() - 1].start)
        fail($sformatf("SWAP_STAMP %0d before the previous swap %0d", stamp, epochs[epochs.size() - 1].start));
      foreach (unresolved[k]) begin
        if (unresolved[k].index < stamp && !unresolved[k].match_old)
          fail($sformatf("sample %0d before SWAP_STAMP %0d did not use the old set", unresolved[k].index, stamp));
        if (unresolved[k].index >= stamp && !unresolved[k].match_new)
          fail($sformatf("sample %0d at or after SWAP_STAMP %0d did not use the new set", unresolved[k].index, stamp));
      end
      epoch.start = stamp;
      epoch.set = pending_set;
      epochs.push_back(epoch);
      has_pending = 0;
      unresolved.delete();
      pending_seen_new = 0;
      swaps_resolved++;
    endfunction

    function void resolve_none();
      foreach (unresolved[k])
        if (!unresolved[k].match_old)
          fail($sformatf("sample %0d used a set that was never installed", unresolved[k].index));
      has_pending = 0;
      unresolved.delete();
      pending_seen_new = 0;
    endfunction

    function coef_set_t active_set();
      return epochs[epochs.size() - 1].set;
    endfunction

    // CAPTURE
    function longint edge_of(longint index);
      sample_record_t first;
      sample_record_t last;
      sample_record_t found;
      int position;
      if (history.size() == 0)
        return -1;
      first = history[0];
      last = history[history.size() - 1];
      if (index < first.index || index > last.index)
        return -1;
      position = int'(index - first.index);
      found = history[position];
      return found.edge_number;
    endfunction

    // Builds the block that starts at the stamp, as the estimator rebuilds it from tap 0
    // and the early taps of sample 0, and checks it against the filter's own regressors.
    function capture_block capture_at(longint stamp);
      capture_block block;
      int first;
      int position;
      logic [15:0] value;
      block = new();
      block.stamp = stamp;
      if (history.size() == 0 || stamp < history[0].index ||
          stamp + BLOCK_SAMPLES - 1 > history[history.size() - 1].index) begin
        fail($sformatf("CAPTURE_STAMP %0d names samples the model has not seen", stamp));
        return null;
      end
      first = int'(stamp - history[0].index);
      for (int n = 0; n < BLOCK_SAMPLES; n++) begin
        position = first + n;
        block.data[n] = history[position].data;
        if (n > 0 && history[position].edge_number != history[position - 1].edge_number + 2)
          fail($sformatf("captured block %0d: sample %0d accepted %0d cycles after the one before",
                         stamp, n, history[position].edge_number - history[position - 1].edge_number));
        for (int c = 0; c < CARRIERS; c++)
          for (int t = 0; t < tap_count; t++) begin
            if (n >= t)
              value = history[position - t].regressors[c * tap_count];
            else
              value = history[first].regressors[c * tap_count + t - n];
            block.regressors[n][c * tap_count + t] = value;
            if (value != history[position].regressors[c * tap_count + t])
              fail($sformatf("captured block %0d: sample %0d regressor %0d is %0d in the filter but %0d in the block",
                             stamp, n, c * tap_count + t, history[position].regressors[c * tap_count + t], value));
          end
      end
      return block;
    endfunction

    // FIFO status as the register shows it
    function logic [11:0] fifo_status();
      logic [11:0] value;
      for (int c = 0; c < CARRIERS; c++) begin
        value[c] = carriers[c].primed;
        value[4 + c] = carriers[c].overflow;
        value[8 + c] = carriers[c].underflow;
      end
      return value;
    endfunction

    function void clear_sticky(logic [11:0] mask);
      for (int c = 0; c < CARRIERS; c++) begin
        if (mask[4 + c])
          carriers[c].overflow = 0;
        if (mask[8 + c])
          carriers[c].underflow = 0;
      end
    endfunction

    function void alignment_report(output int low, output int high, output int held);
      low = 1 << 30;
      high = -1;
      held = 0;
      for (int c = 0; c < CARRIERS; c++) begin
        if (carriers[c].align_count > 0) begin
          if (carriers[c].align_min < low)
            low = carriers[c].align_min;
          if (carriers[c].align_max > high)
            high = carriers[c].align_max;
        end
        held += carriers[c].held_deliveries;
      end
    endfunction
  endclass

endpackage
