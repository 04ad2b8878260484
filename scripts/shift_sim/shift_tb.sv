// Scan shift testbench

`timescale 1ns/1ps

// Transport delay ahead of a scan flop's data pin (see data_delays in
// shift_sim.py): every change passes, however short.
module shift_late #(
  parameter real DELAY = 0.0
) (
  input a,
  output reg y
);
  always @(a)
    y <= #(DELAY) a;
endmodule

// Icarus runs no timing checks, so each scan flop carries its own, with the
// SDF limits. Pin times include the wire delay into the pin, which the SDF
// writer folded into the cell's paths.
module shift_flop_probe #(
  parameter integer CHAIN = 0,
  parameter integer POSITION = 0,
  parameter integer GROUP = 0,
  parameter NAME = "",
  parameter real CLK_WIRE_R = 0.0, parameter real CLK_WIRE_F = 0.0,
  parameter real WIDTH_HIGH = 0.0, parameter real WIDTH_LOW = 0.0,
  parameter real D_SETUP_R = 0.0, parameter real D_SETUP_F = 0.0,
  parameter real D_HOLD_R = 0.0, parameter real D_HOLD_F = 0.0,
  parameter real D_WIRE_R = 0.0, parameter real D_WIRE_F = 0.0,
  parameter real SCD_SETUP_R = 0.0, parameter real SCD_SETUP_F = 0.0,
  parameter real SCD_HOLD_R = 0.0, parameter real SCD_HOLD_F = 0.0,
  parameter real SCD_WIRE_R = 0.0, parameter real SCD_WIRE_F = 0.0,
  parameter real SCE_SETUP_R = 0.0, parameter real SCE_SETUP_F = 0.0,
  parameter real SCE_HOLD_R = 0.0, parameter real SCE_HOLD_F = 0.0,
  parameter real SCE_WIRE_R = 0.0, parameter real SCE_WIRE_F = 0.0
) (
  input clk,
  input d,
  input scd,
  input sce,
  input q
);

  localparam real NEVER = -1.0e9;

  // Arrival, raw time and edge of the last change of D, SCD and SCE. The
  // checks are written out in line, since a task call costs Icarus a thread.
  real setup_r [0:2], setup_f [0:2], hold_r [0:2], hold_f [0:2];
  real arrival [0:2], changed [0:2];
  reg [2:0] rising = 3'b000;
  integer last_cycle = -1;
  integer pin;
  integer checks = 0;
  real rise_time = NEVER;
  real rise_raw = NEVER;
  real fall_time = NEVER;
  real moment;
  real delta;

  // own figures by mode, merged into the bench at the end
  real clock_low [0:1], clock_high [0:1], q_low [0:1], q_high [0:1];

  initial begin
    setup_r[0] = D_SETUP_R; setup_f[0] = D_SETUP_F; hold_r[0] = D_HOLD_R; hold_f[0] = D_HOLD_F;
    setup_r[1] = SCD_SETUP_R; setup_f[1] = SCD_SETUP_F; hold_r[1] = SCD_HOLD_R; hold_f[1] = SCD_HOLD_F;
    setup_r[2] = SCE_SETUP_R; setup_f[2] = SCE_SETUP_F; hold_r[2] = SCE_HOLD_R; hold_f[2] = SCE_HOLD_F;
    for (pin = 0; pin < 3; pin = pin + 1) begin
      arrival[pin] = NEVER;
      changed[pin] = NEVER;
    end
    for (pin = 0; pin < 2; pin = pin + 1) begin
      clock_low[pin] = 1.0e9; clock_high[pin] = -1.0e9;
      q_low[pin] = 1.0e9; q_high[pin] = -1.0e9;
    end
  end

  // clock edges
  always @(clk) begin
    if (clk === 1'b1) begin
      moment = $realtime + CLK_WIRE_R;
      if (shift_tb.armed) begin
        if (moment - fall_time < WIDTH_LOW)
          shift_tb.probe_fail(6, NAME, 0, moment - fall_time);
        if (last_cycle == shift_tb.cycle)
          shift_tb.probe_fail(0, NAME, 0, 0.0);
        else if (last_cycle >= 0 && shift_tb.cycle != last_cycle + 1)
          shift_tb.probe_fail(1, NAME, last_cycle + 1, 0.0);
        if (!shift_tb.window[GROUP])
          shift_tb.probe_fail(2, NAME, GROUP, 0.0);
        if (sce !== !shift_tb.capture)
          shift_tb.probe_fail(16, NAME, sce, 0.0);
        delta = moment - shift_tb.edge_time[GROUP];
        if (delta < clock_low[shift_tb.capture])
          clock_low[shift_tb.capture] = delta;
        if (delta > clock_high[shift_tb.capture])
          clock_high[shift_tb.capture] = delta;

        // SCE, then the data pin that it selects, before the edge
        delta = arrival[2] - moment;
        if (delta > -(rising[2] ? setup_r[2] : setup_f[2]) && delta < (rising[2] ? hold_r[2] : hold_f[2]))
          shift_tb.probe_fail(5, NAME, 2, delta);
        if ((changed[2] < $realtime) != (arrival[2] < moment))
          shift_tb.probe_fail(7, NAME, 2, delta);
        pin = sce === 1'b1 ? 1 : 0;
        delta = arrival[pin] - moment;
        if (delta > -(rising[pin] ? setup_r[pin] : setup_f[pin]) && delta < (rising[pin] ? hold_r[pin] : hold_f[pin]))
          shift_tb.probe_fail(5, NAME, pin, delta);
        if ((changed[pin] < $realtime) != (arrival[pin] < moment))
          shift_tb.probe_fail(7, NAME, pin, delta);
        checks = checks + 2;
      end
      rise_time = moment;
      rise_raw = $realtime;
      last_cycle = shift_tb.cycle;
      shift_tb.rises[GROUP] = shift_tb.rises[GROUP] + 1;
      shift_tb.last_rise[GROUP] = moment;
    end else if (clk === 1'b0) begin
      moment = $realtime + CLK_WIRE_F;
      if (shift_tb.armed && moment - rise_time < WIDTH_HIGH)
        shift_tb.probe_fail(6, NAME, 1, moment - rise_time);
      fall_time = moment;
    end else if (shift_tb.armed) begin
      shift_tb.probe_fail(15, NAME, 0, 0.0);
    end
  end

  // Watch D only while SCE selects it, since D toggles many times a cycle
  // in shift. A D change before SCE falls cannot matter alone: if it lies
  // in the setup window of the next edge, so does the fall of SCE.
  always begin
    wait (sce === 1'b0);
    arrival[0] = NEVER;
    changed[0] = NEVER;
    while (sce === 1'b0) begin
      @(d or sce);
      if (sce === 1'b0) begin
        changed[0] = $realtime;
        rising[0] = d === 1'b1;
        arrival[0] = changed[0] + (rising[0] ? D_WIRE_R : D_WIRE_F);
        if (shift_tb.armed) begin
          delta = arrival[0] - rise_time;
          if (delta > -(rising[0] ? setup_r[0] : setup_f[0]) && delta < (rising[0] ? hold_r[0] : hold_f[0]))
            shift_tb.probe_fail(5, NAME, 0, delta);
          if ((changed[0] < rise_raw) != (arrival[0] < rise_time))
            shift_tb.probe_fail(7, NAME, 0, delta);
          checks = checks + 1;
        end
      end
    end
  end

  // SCD and SCE after the edge
  always @(scd) begin
    changed[1] = $realtime;
    rising[1] = scd === 1'b1;
    arrival[1] = changed[1] + (rising[1] ? SCD_WIRE_R : SCD_WIRE_F);
    if (sce === 1'b1 && shift_tb.armed) begin
      delta = arrival[1] - rise_time;
      if (delta > -(rising[1] ? setup_r[1] : setup_f[1]) && delta < (rising[1] ? hold_r[1] : hold_f[1]))
        shift_tb.probe_fail(5, NAME, 1, delta);
      if ((changed[1] < rise_raw) != (arrival[1] < rise_time))
        shift_tb.probe_fail(7, NAME, 1, delta);
      checks = checks + 1;
    end
  end

  always @(sce) begin
    changed[2] = $realtime;
    rising[2] = sce === 1'b1;
    arrival[2] = changed[2] + (rising[2] ? SCE_WIRE_R : SCE_WIRE_F);
    if (shift_tb.armed) begin
      delta = arrival[2] - rise_time;
      if (delta > -(rising[2] ? setup_r[2] : setup_f[2]) && delta < (rising[2] ? hold_r[2] : hold_f[2]))
        shift_tb.probe_fail(5, NAME, 2, delta);
      if ((changed[2] < rise_raw) != (arrival[2] < rise_time))
        shift_tb.probe_fail(7, NAME, 2, delta);
      checks = checks + 1;
      delta = arrival[2] - shift_tb.enable_time;
      if (delta < shift_tb.tree_min)
        shift_tb.tree_min = delta;
      if (delta > shift_tb.tree_max)
        shift_tb.tree_max = delta;
    end
  end

  // output changes
  always @(q) begin
    if (shift_tb.armed) begin
      if (!shift_tb.window[GROUP])
        shift_tb.probe_fail(3, NAME, GROUP, 0.0);
      if (rise_raw < shift_tb.edge_time[GROUP])
        shift_tb.probe_fail(4, NAME, 0, 0.0);
      delta = $realtime - shift_tb.edge_time[GROUP];
      if (delta < q_low[shift_tb.capture])
        q_low[shift_tb.capture] = delta;
      if (delta > q_high[shift_tb.capture])
        q_high[shift_tb.capture] = delta;
    end
  end

  // hand the figures to the bench
  always @(shift_tb.collect) begin
    shift_tb.timing_checks = shift_tb.timing_checks + checks;
    for (pin = 0; pin < 2; pin = pin + 1) begin
      if (clock_low[pin] < shift_tb.clock_min[4 * pin + GROUP])
        shift_tb.clock_min[4 * pin + GROUP] = clock_low[pin];
      if (clock_high[pin] > shift_tb.clock_max[4 * pin + GROUP])
        shift_tb.clock_max[4 * pin + GROUP] = clock_high[pin];
      if (q_low[pin] < shift_tb.q_min[4 * pin + GROUP])
        shift_tb.q_min[4 * pin + GROUP] = q_low[pin];
      if (q_high[pin] > shift_tb.q_max[4 * pin + GROUP])
        shift_tb.q_max[4 * pin + GROUP] = q_high[pin];
    end
  end

  // read the register against the pattern
  always @(shift_tb.check_load) begin
    shift_tb.register_reads = shift_tb.register_reads + 1;
    if (q !== 1'b0 && q !== 1'b1)
      shift_tb.probe_fail(9, NAME, CHAIN, POSITION);
    else if (q !== shift_tb.model[CHAIN][POSITION])
      shift_tb.probe_fail(8, NAME, CHAIN, POSITION);
  end

  // take the captured bit into the pattern
  always @(shift_tb.take_rising) if (GROUP < 2) take;
  always @(shift_tb.take_falling) if (GROUP >= 2) take;

  task take;
    begin
      if (q !== 1'b0 && q !== 1'b1)
        shift_tb.probe_fail(9, NAME, CHAIN, POSITION);
      shift_tb.model[CHAIN][POSITION] = q;
      shift_tb.register_reads = shift_tb.register_reads + 1;
    end
  endtask

endmodule

// Lockup and select latches: data against the closing edge, and the open
// phase width
module shift_latch_probe #(
  parameter integer ACTIVE_LOW = 1,
  parameter NAME = "",
  parameter real GATE_WIRE_R = 0.0, parameter real GATE_WIRE_F = 0.0,
  parameter real WIDTH_OPEN = 0.0,
  parameter real D_SETUP_R = 0.0, parameter real D_SETUP_F = 0.0,
  parameter real D_HOLD_R = 0.0, parameter real D_HOLD_F = 0.0,
  parameter real D_WIRE_R = 0.0, parameter real D_WIRE_F = 0.0
) (
  input gate,
  input d
);

  localparam real NEVER = -1.0e9;

  real close_time = NEVER, close_raw = NEVER, open_time = NEVER;
  real d_time = NEVER, d_raw = NEVER;
  reg d_rise = 1'b0;
  real moment;

  task automatic window;
    real delta;
    real setup;
    real hold;
    delta = d_time - close_time;
    setup = d_rise ? D_SETUP_R : D_SETUP_F;
    hold = d_rise ? D_HOLD_R : D_HOLD_F;
    shift_tb.timing_checks = shift_tb.timing_checks + 1;
    if (delta > -setup && delta < hold)
      shift_tb.fail(5, $sformatf("%s D changes %.3f ns from the closing edge, window -%.3f to %.3f", NAME, delta,
                                 setup, hold));
    if ((d_raw < close_raw) != (d_time < close_time))
      shift_tb.fail(7, $sformatf("%s D arrives %.3f ns from the closing edge with its wire delay, on the other side in the simulation",
                                 NAME, delta));
  endtask

  always @(gate) begin
    if (gate !== 1'b0 && gate !== 1'b1) begin
      if (shift_tb.armed)
        shift_tb.fail(15, $sformatf("%s gate unknown", NAME));
    end else if ((gate === 1'b1) == (ACTIVE_LOW == 1)) begin
      moment = $realtime + (gate === 1'b1 ? GATE_WIRE_R : GATE_WIRE_F);
      if (shift_tb.armed && moment - open_time < WIDTH_OPEN)
        shift_tb.fail(6, $sformatf("%s open for %.3f ns", NAME, moment - open_time));
      close_time = moment;
      close_raw = $realtime;
      if (shift_tb.armed)
        window;
    end else begin
      open_time = $realtime + (gate === 1'b1 ? GATE_WIRE_R : GATE_WIRE_F);
    end
  end

  always @(d) begin
    d_raw = $realtime;
    d_rise = d === 1'b1;
    d_time = d_raw + (d_rise ? D_WIRE_R : D_WIRE_F);
    if (shift_tb.armed)
      window;
  end

endmodule

module shift_tb;

  `include "shift_params.vh"

  localparam real PERIOD = 25.0;
  localparam real START = 100.0;
  localparam integer KINDS = 17;
  localparam integer SHOWN = 8;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg scan_clk = 1'b0;
  reg test_mode = 1'b1;
  reg scan_enable = 1'b1;
  reg bist_mode = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  integer chain_length [0:15];
  real out_wire [0:15];
  integer group_size [0:3];

  // chain pattern, one bit a register, unknown until shifted in
  reg [MAX_LENGTH-1:0] model [0:15];
  reg [15:0] pending;

  integer cycle = -1;
  reg armed = 1'b0;
  reg capture = 1'b0;
  integer load_end;
  integer capture_at [0:2];
  integer total;
  integer seed;
  event check_load;
  event take_rising;
  event take_falling;
  event collect;

  // group edges and windows
  reg [3:0] window = 4'b0000;
  real edge_time [0:3];
  integer edge_mode [0:3];
  integer root_count [0:3];
  integer rises [0:3];
  real last_rise [0:3];
  real last_root = -1.0e9;
  real scan_rise = 0.0;
  real scan_fall = 0.0;
  real enable_time = -1.0e9;
  real tree_min = 1.0e9;
  real tree_max = -1.0e9;

  // figures by mode (0 shift, 1 capture) and group
  real root_min [0:7], root_max [0:7];
  real clock_min [0:7], clock_max [0:7];
  real q_min [0:7], q_max [0:7];
  real spacing_min [0:7], spacing_max [0:7];
  integer edges [0:7];

  integer errors [0:KINDS-1];
  integer error_total = 0;
  integer timing_checks = 0;
  integer register_reads = 0;
  integer loads = 0;
  integer captures = 0;
  integer compares [0:31];
  integer mismatches [0:15];
  real strobe_time [0:15];
  real out_change [0:15];
  reg [15:0] strobed;

  `include "shift_design.vh"

  task automatic fail(input integer kind, input string text);
    begin
      errors[kind] = errors[kind] + 1;
      error_total = error_total + 1;
      if (errors[kind] <= SHOWN)
        $display("FAIL  %.3f ns cycle %0d: %s", $realtime, cycle, text);
    end
  endtask

  // messages of the probes, formatted here once
  task automatic probe_fail(input integer kind, input string name, input integer detail, input real value);
    string pins [0:2];
    begin
      pins[0] = "D";
      pins[1] = "SCD";
      pins[2] = "SCE";
      case (kind)
        0: fail(kind, $sformatf("%s second CLK edge in the cycle", name));
        1: fail(kind, $sformatf("%s no CLK edge since cycle %0d", name, detail));
        2: fail(kind, $sformatf("%s CLK rises outside the window of group %0d", name, detail));
        3: fail(kind, $sformatf("%s Q changes outside the window of group %0d", name, detail));
        4: fail(kind, $sformatf("%s Q changes without a CLK edge since its group's edge", name));
        5: fail(kind, $sformatf("%s %s changes %.3f ns from CLK, inside its setup and hold window", name,
                                pins[detail], value));
        6: fail(kind, $sformatf("%s CLK %s for only %.3f ns", name, detail ? "high" : "low", value));
        7: fail(kind, $sformatf("%s %s arrives %.3f ns %s CLK with its wire delay, on the other side in the simulation (%s)",
                                name, pins[detail], value < 0.0 ? -value : value, value < 0.0 ? "before" : "after",
                                value < 0.0 ? "a hold race in the timed design" : "the simulation samples it early"));
        8: fail(kind, $sformatf("%s (chain %0d position %0d) differs from the pattern", name, detail,
                                $rtoi(value)));
        9: fail(kind, $sformatf("%s (chain %0d position %0d) is unknown", name, detail, $rtoi(value)));
        15: fail(kind, $sformatf("%s CLK unknown", name));
        16: fail(kind, $sformatf("%s SCE is %0d at the CLK edge of a %0s cycle", name, detail,
                                 capture ? "capture" : "shift"));
        default: fail(kind, name);
      endcase
    end
  endtask

  task automatic root_edge(input integer group);
    integer other;
    integer index;
    real offset;
    begin
      // an edge more than 1 ns after the last closes the open windows
      if ($realtime - last_root >= 1.0) begin
        for (other = 0; other < 4; other = other + 1)
          if (window[other] && armed) begin
            index = 4 * edge_mode[other] + other;
            if ($realtime - edge_time[other] < spacing_min[index])
              spacing_min[index] = $realtime - edge_time[other];
            if ($realtime - edge_time[other] > spacing_max[index])
              spacing_max[index] = $realtime - edge_time[other];
          end
        window = 4'b0000;
      end
      window[group] = 1'b1;
      last_root = $realtime;
      edge_time[group] = $realtime;
      edge_mode[group] = capture;
      root_count[group] = root_count[group] + 1;
      if (armed) begin
        index = 4 * capture + group;
        edges[index] = edges[index] + 1;
        offset = $realtime - (group < 2 ? scan_rise : scan_fall);
        if (offset < root_min[index])
          root_min[index] = offset;
        if (offset > root_max[index])
          root_max[index] = offset;
      end
    end
  endtask

  task automatic wait_until(input real moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // Start of a cycle. scan_clk stays low for one whole period ahead of each
  // capture cycle, as the tester keeps it, so the capture edges come 37.5 ns
  // after the last falling shift edge.
  function real cycle_start(input integer number);
    integer variant;
    begin
      cycle_start = START + number * PERIOD;
      for (variant = 0; variant < VARIANTS; variant = variant + 1)
        if (capture_at[variant] <= number)
          cycle_start = cycle_start + PERIOD;
    end
  endfunction

  function is_capture(input integer number);
    integer variant;
    begin
      is_capture = 1'b0;
      for (variant = 0; variant < VARIANTS; variant = variant + 1)
        if (capture_at[variant] == number)
          is_capture = 1'b1;
    end
  endfunction

  // compare a scan output with the pattern's last bit
  task strobe(input integer chain);
    reg expected;
    begin
      expected = model[chain][chain_length[chain] - 1];
      strobe_time[chain] = $realtime;
      if (out_change[chain] > $realtime - out_wire[chain])
        fail(11, $sformatf("scan_out[%0d] changes %.3f ns before its strobe", chain,
                           $realtime - out_change[chain]));
      if (expected === 1'b0 || expected === 1'b1) begin
        compares[2 * chain + (cycle >= capture_at[0] ? 1 : 0)] = compares[2 * chain + (cycle >= capture_at[0] ? 1 : 0)] + 1;
        if (scan_out[chain] !== expected) begin
          mismatches[chain] = mismatches[chain] + 1;
          fail(10, $sformatf("scan_out[%0d] is %b, the pattern gives %b", chain, scan_out[chain], expected));
        end
      end
    end
  endtask

  // the value at a strobe must hold until the chain's next edge
  task hold_check(input integer chain);
    if (strobe_time[chain] > 0.0 && out_change[chain] > strobe_time[chain])
      fail(11, $sformatf("scan_out[%0d] changes %.3f ns after its strobe, before the next edge", chain,
                         out_change[chain] - strobe_time[chain]));
  endtask

  genvar bit_index;
  for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_out
    always @(scan_out[bit_index])
      out_change[bit_index] = $realtime;
  end

  // Clock and chains
  integer number;
  integer chain;
  integer group;
  integer index;
  real base;
  initial begin
    for (index = 0; index < KINDS; index = index + 1)
      errors[index] = 0;
    for (index = 0; index < 8; index = index + 1) begin
      root_min[index] = 1.0e9; root_max[index] = -1.0e9;
      clock_min[index] = 1.0e9; clock_max[index] = -1.0e9;
      q_min[index] = 1.0e9; q_max[index] = -1.0e9;
      spacing_min[index] = 1.0e9; spacing_max[index] = -1.0e9;
      edges[index] = 0;
    end
    for (index = 0; index < 32; index = index + 1)
      compares[index] = 0;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      model[chain] = {MAX_LENGTH{1'bx}};
      strobe_time[chain] = 0.0;
      out_change[chain] = 0.0;
      mismatches[chain] = 0;
    end
    for (group = 0; group < 4; group = group + 1) begin
      edge_time[group] = 0.0;
      edge_mode[group] = 0;
      root_count[group] = 0;
      rises[group] = 0;
      last_rise[group] = 0.0;
    end
    seed = SEED;
    pending = 16'd0;

    // Plan: a first load longer than every chain and the first capture,
    // then each further scan_enable timing loads a new pattern while the
    // last capture unloads, and a last unload
    load_end = MAX_LENGTH + 64;
    capture_at[0] = load_end;
    for (index = 1; index < 3; index = index + 1)
      capture_at[index] = capture_at[index - 1] + MAX_LENGTH + 2;
    total = capture_at[VARIANTS - 1] + MAX_LENGTH + 3;
    $display("shift_tb: %0d cycles, first load until cycle %0d, captures in cycles %0d %0d %0d (%0d used)",
             total, load_end, capture_at[0], capture_at[1], capture_at[2], VARIANTS);

    for (number = 0; number <= total; number = number + 1) begin
      base = cycle_start(number);

      // close the previous cycle
      wait_until(base - 0.01);
      if (number >= 2) begin
        for (group = 0; group < 4; group = group + 1) begin
          if (root_count[group] != 1)
            fail(12, $sformatf("group %0d root rose %0d times in cycle %0d", group, root_count[group], number - 1));
          if (rises[group] != group_size[group])
            fail(rises[group] < group_size[group] ? 1 : 0, $sformatf("group %0d had %0d register clock edges in cycle %0d, it holds %0d",
                                           group, rises[group], number - 1, group_size[group]));
        end
      end
      for (group = 0; group < 4; group = group + 1) begin
        root_count[group] = 0;
        rises[group] = 0;
      end
      if (number < total) begin
        // rising edge
        wait_until(base);
        cycle = number;
        capture = is_capture(number);
        if (number == 1)
          armed = 1'b1;
        scan_rise = $realtime;
        scan_clk = 1'b1;
        for (chain = 0; chain < 16; chain = chain + 1)
          if (!FALLING_CHAINS[chain])
            hold_check(chain);

        // At the group 0 root edge every group has settled and no register
        // has its edge of this cycle yet. Read every register back there
        // after the first load and before each capture, then shift the
        // pattern of the rising chains.
        while (root_count[0] == 0 && $realtime < base + 12.0)
          #0.01;
        if ((number > load_end - 8 && number <= load_end) || capture) begin
          loads = loads + 1;
          -> check_load;
          #0.001;
        end
        for (chain = 0; chain < 16; chain = chain + 1)
          if (!FALLING_CHAINS[chain] && !capture)
            model[chain] = {model[chain][MAX_LENGTH-2:0], pending[chain]};

        // strobe the falling chains of the previous cycle
        wait_until(base + 0.5);
        if (number >= 1)
          for (chain = 0; chain < 16; chain = chain + 1)
            if (FALLING_CHAINS[chain])
              strobe(chain);

        // new bits on the rising chains, 12 ns after their edge
        wait_until(base + 12.0);
        for (chain = 0; chain < 16; chain = chain + 1)
          if (!FALLING_CHAINS[chain]) begin
            pending[chain] = $random(seed);
            scan_in[chain] = pending[chain];
          end
        if (capture) begin
          wait_until(base + 12.4);
          -> take_rising;
          captures = captures + 1;
        end

        // falling edge
        wait_until(base + 12.5);
        scan_fall = $realtime;
        scan_clk = 1'b0;
        for (chain = 0; chain < 16; chain = chain + 1)
          if (FALLING_CHAINS[chain]) begin
            hold_check(chain);
            if (!capture)
              model[chain] = {model[chain][MAX_LENGTH-2:0], pending[chain]};
          end

        // strobe the rising chains 12 ns before their next edge
        wait_until(base + 13.0);
        for (chain = 0; chain < 16; chain = chain + 1)
          if (!FALLING_CHAINS[chain])
            strobe(chain);

        // new bits on the falling chains
        wait_until(base + 24.5);
        for (chain = 0; chain < 16; chain = chain + 1)
          if (FALLING_CHAINS[chain]) begin
            pending[chain] = $random(seed);
            scan_in[chain] = pending[chain];
          end
        if (capture) begin
          wait_until(base + 24.9);
          -> take_falling;
        end
      end
    end
  end

  // scan_enable falls in the period in which scan_clk is held low ahead of
  // each capture (the last shift cycle, stretched by one period), and rises
  // in the capture cycle, each at the opening of its window, midway or at
  // its close. The fall window opens after the delayed group 3 edge of the
  // last shift cycle; in the capture cycle the delay is bypassed.
  integer variant;
  initial begin : g_enable
    for (variant = 0; variant < VARIANTS; variant = variant + 1) begin
      wait (cycle == capture_at[variant] - 1);
      enable_point(variant, 1'b0);
      wait (cycle == capture_at[variant]);
      enable_point(variant, 1'b1);
    end
  end

  task enable_point(input integer point, input reg value);
    real moment;
    begin
      if (value)
        case (point)
          0: moment = ENABLE_OPEN;
          1: moment = (ENABLE_OPEN + ENABLE_CLOSE) / 2.0;
          default: moment = ENABLE_CLOSE;
        endcase
      else
        case (point)
          0: moment = FALL_OPEN;
          1: moment = (FALL_OPEN + FALL_CLOSE) / 2.0;
          default: moment = FALL_CLOSE;
        endcase
      wait_until(cycle_start(cycle) + moment);
      if (rises[3] < group_size[3])
        fail(13, $sformatf("%0d of %0d group 3 registers have their edge when scan_enable changes", rises[3],
                           group_size[3]));
      scan_enable = value;
      enable_time = $realtime;
      $display("ENABLE %s %0d %.3f %.3f", point == 0 ? "open" : point == 1 ? "midway" : "close", cycle,
               $realtime - cycle_start(cycle), $realtime - last_rise[3]);
    end
  endtask

  // results
  initial begin : g_report
    integer kind;
    integer mode;
    wait (cycle >= 0);
    wait (cycle == total - 1);
    #(PERIOD + 1.0);
    -> collect;
    #0.001;
    if (memory_clock_edges() != 0)
      fail(14, $sformatf("%0d memory clock edges in scan", memory_clock_edges()));
    for (mode = 0; mode < 2; mode = mode + 1)
      for (group = 0; group < 4; group = group + 1)
        $display("STAT %s %0d %.4f %.4f %.4f %.4f %.4f %.4f %.4f %.4f %0d", mode ? "capture" : "shift", group,
                 root_min[4 * mode + group], root_max[4 * mode + group], clock_min[4 * mode + group],
                 clock_max[4 * mode + group], q_min[4 * mode + group], q_max[4 * mode + group],
                 spacing_min[4 * mode + group], spacing_max[4 * mode + group], edges[4 * mode + group]);
    for (chain = 0; chain < 16; chain = chain + 1)
      $display("COMPARES %0d %0d %0d %0d", chain, compares[2 * chain], compares[2 * chain + 1], mismatches[chain]);
    $display("TREE %.4f %.4f", tree_min, tree_max);
    $display("CHECKS loads %0d", loads);
    $display("CHECKS captures %0d", captures);
    $display("CHECKS register_reads %0d", register_reads);
    $display("CHECKS timing_checks %0d", timing_checks);
    for (kind = 0; kind < KINDS; kind = kind + 1)
      $display("ERRORS %0d %0d", kind, errors[kind]);
    $display("DONE cycles %0d errors %0d", total, error_total);
    $finish;
  end

endmodule
