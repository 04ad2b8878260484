// Four-state reset check bench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_HALF = 4.1665;
  localparam real SCAN_HALF = 12.5;
  localparam int RESET_CYCLES = 6;
  localparam int CONTROLS = 9;
  localparam int PORTS = 3;
  localparam int REC_LAST = 6;
  localparam int STATUS_EDGE = 40;
  localparam logic [31:0] STATUS_COMMAND = 32'h8000_0004;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lane0_valid = 1'b0;
  wire          lane0_ready;
  logic [31:0]  lane0_data = '0;
  logic         lane1_valid = 1'b0;
  wire          lane1_ready;
  logic [31:0]  lane1_data = '0;
  wire          live_valid;
  logic         live_ready = 1'b1;
  wire  [63:0]  live_data;
  logic         bulk_in_valid = 1'b0;
  wire          bulk_in_ready;
  logic [63:0]  bulk_in_data = '0;
  wire          bulk_out_valid;
  logic         bulk_out_ready = 1'b1;
  wire  [63:0]  bulk_out_data;
  wire          rec_valid;
  logic         rec_ready = 1'b1;
  wire          rec_last;
  wire  [127:0] rec_data;
  logic         bist_mode = 1'b0;
  wire          bist_done;
  wire          bist_fail;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_enable = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  fac_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane0_valid    (lane0_valid),
    .lane0_ready    (lane0_ready),
    .lane0_data     (lane0_data),
    .lane1_valid    (lane1_valid),
    .lane1_ready    (lane1_ready),
    .lane1_data     (lane1_data),
    .live_valid     (live_valid),
    .live_ready     (live_ready),
    .live_data      (live_data),
    .bulk_in_valid  (bulk_in_valid),
    .bulk_in_ready  (bulk_in_ready),
    .bulk_in_data   (bulk_in_data),
    .bulk_out_valid (bulk_out_valid),
    .bulk_out_ready (bulk_out_ready),
    .bulk_out_data  (bulk_out_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_last       (rec_last),
    .rec_data       (rec_data),
    .bist_mode      (bist_mode),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks, scan_clk toggling out of phase with clk
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #3.0;
    forever #(SCAN_HALF) scan_clk = ~scan_clk;
  end

  // control outputs, in port order
  wire [CONTROLS-1:0] control = {bist_fail, bist_done, rec_last, rec_valid, bulk_out_valid,
                                 bulk_in_ready, live_valid, lane1_ready, lane0_ready};

  function automatic string control_name(input int index);
    case (index)
      0: return "lane0_ready";
      1: return "lane1_ready";
      2: return "live_valid";
      3: return "bulk_in_ready";
      4: return "bulk_out_valid";
      5: return "rec_valid";
      6: return "rec_last";
      7: return "bist_done";
      default: return "bist_fail";
    endcase
  endfunction

  // data outputs, each checked while its valid is high
  wire [PORTS-1:0] port_valid = {bulk_out_valid, rec_valid, live_valid};

  function automatic string port_name(input int index);
    case (index)
      0: return "live_data";
      1: return "rec_data";
      default: return "bulk_out_data";
    endcase
  endfunction

  function automatic bit port_unknown(input int index);
    case (index)
      0: return $isunknown(live_data);
      1: return $isunknown(rec_data);
      default: return $isunknown(bulk_out_data);
    endcase
  endfunction

  function automatic string port_value(input int index);
    case (index)
      0: return $sformatf("%h", live_data);
      1: return $sformatf("%h", rec_data);
      default: return $sformatf("%h", bulk_out_data);
    endcase
  endfunction

  int cycles = 500;
  int edge_count = 0;
  int reset_bad [CONTROLS];
  int run_bad [CONTROLS];
  int run_first [CONTROLS];
  int control_samples = 0;
  int unknown_samples = 0;
  int port_samples [PORTS];
  int port_bad [PORTS];
  int failures = 0;
  int no_sample = 0;
  bit released = 1'b0;
  bit checking = 1'b0;
  bit status_sent = 1'b0;

  // count the edges after release, E1 being the first that samples rst_n high
  always @(posedge clk) begin
    if (released) edge_count <= edge_count + 1;
  end

  // sample the control outputs in the middle of each cycle
  always @(negedge clk) begin
    if (checking) begin
      control_samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          if (run_bad[i] == 0) begin
            $display("  first unknown %-15s = %b after E%0d (%0t)", control_name(i), control[i],
                     edge_count, $time);
            run_first[i] = edge_count;
          end
          run_bad[i]++;
          unknown_samples++;
        end
      end
      if (edge_count > 0 && edge_count % 100 == 0) begin
        $display("reset_xcheck: E%0d, %0d unknown control samples so far", edge_count,
                 unknown_samples);
      end
    end
  end

  // sample each data port while its valid is high
  always @(negedge clk) begin
    if (checking) begin
      for (int i = 0; i < PORTS; i++) begin
        if (port_valid[i] === 1'b1) begin
          port_samples[i]++;
          if (port_unknown(i)) begin
            port_bad[i]++;
            $display("  %s = %s with its valid high after E%0d", port_name(i), port_value(i),
                     edge_count);
          end
        end
      end
    end
  end

  // send one STATUS command on lane 0, so that a word leaves on the live stream
  task automatic send_status();
    wait (edge_count == STATUS_EDGE);
    @(negedge clk);
    lane0_valid = 1'b1;
    lane0_data = STATUS_COMMAND;
    do @(posedge clk); while (lane0_ready !== 1'b1);
    status_sent = 1'b1;
    @(negedge clk);
    lane0_valid = 1'b0;
    lane0_data = '0;
    $display("reset_xcheck: STATUS command transferred at E%0d", edge_count);
  endtask

  initial begin
    bit mode_value;
    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("bist_mode=%d", mode_value)) bist_mode = mode_value;
    void'($value$plusargs("cycles=%d", cycles));
    $display("reset_xcheck: bist_mode %0d, rst_n low for %0d cycles, %0d cycles checked after E2",
             bist_mode, RESET_CYCLES, cycles);
    if (cycles < 2 * STATUS_EDGE) begin
      $display("FAIL  %0d cycles is too short, at least %0d are needed", cycles, 2 * STATUS_EDGE);
      $display("XCHECK END bist_mode=%0d failures=1 no_sample=0", bist_mode);
      $finish;
    end
    for (int i = 0; i < CONTROLS; i++) begin
      reset_bad[i] = 0;
      run_bad[i] = 0;
      run_first[i] = -1;
    end
    for (int i = 0; i < PORTS; i++) begin
      port_samples[i] = 0;
      port_bad[i] = 0;
    end

    // hold reset, then check that the control outputs are low
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("reset_xcheck: checking the control outputs in reset");
    for (int i = 0; i < CONTROLS; i++) begin
      // rec_last has no reset value in the interface, so it need only be known
      if (i == REC_LAST ? $isunknown(control[i]) : control[i] !== 1'b0) begin
        reset_bad[i] = 1;
        failures++;
        $display("FAIL  %-15s = %b in reset", control_name(i), control[i]);
      end
    end

    // release rst_n in the middle of a cycle and check every cycle from there
    rst_n = 1'b1;
    released = 1'b1;
    checking = 1'b1;
    $display("reset_xcheck: rst_n released at %0t", $time);
    if (!bist_mode) begin
      fork
        send_status();
      join_none
    end
    wait (edge_count == cycles + 2);
    @(negedge clk);
    checking = 1'b0;

    // report each control output
    for (int i = 0; i < CONTROLS; i++) begin
      if (run_bad[i] != 0) begin
        failures++;
        $display("FAIL  %-15s unknown in %0d of %0d cycles after release, first after E%0d",
                 control_name(i), run_bad[i], edge_count, run_first[i]);
      end else if (control_samples == 0) begin
        no_sample++;
        $display("NONE  %-15s no sample after release", control_name(i));
      end else if (reset_bad[i] == 0) begin
        $display("PASS  %-15s known in reset and in all %0d cycles to E%0d", control_name(i),
                 control_samples, edge_count);
      end
    end

    // report the status word
    if (bist_mode) begin
      no_sample++;
      $display("NONE  %-15s no STATUS command sent", "status");
    end else if (!status_sent) begin
      failures++;
      $display("FAIL  %-15s the STATUS command never transferred on lane 0", "status");
    end else if (port_samples[0] == 0) begin
      failures++;
      $display("FAIL  %-15s no live word after the STATUS command", "status");
    end else begin
      $display("PASS  %-15s live word returned for the STATUS command", "status");
    end

    // report each data output
    for (int i = 0; i < PORTS; i++) begin
      if (port_samples[i] == 0) begin
        no_sample++;
        $display("NONE  %-15s no sample, its valid never high", port_name(i));
      end else if (port_bad[i] != 0) begin
        failures++;
        $display("FAIL  %-15s unknown in %0d of %0d samples with its valid high", port_name(i),
                 port_bad[i], port_samples[i]);
      end else begin
        $display("PASS  %-15s known in all %0d samples with its valid high", port_name(i),
                 port_samples[i]);
      end
    end
    $display("reset_xcheck: data outputs may be unknown while their valid is low and are not checked then");

    $display("XCHECK END bist_mode=%0d failures=%0d no_sample=%0d", bist_mode, failures, no_sample);
    $finish;
  end

endmodule
