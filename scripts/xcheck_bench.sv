// Four-state reset bench

module xcheck_bench;

  timeunit 1ns;
  timeprecision 1ps;

  import eq_pkg::*;

  localparam int MAX_WORDS = 4096;
  localparam int MAX_REPORTS = 5;

  // settings from the script
  realtime dsp_period = 1.0;
  realtime adc_period = 1.0;
  realtime cfg_period = 4.0;
  realtime scan_period = 10.0;
  realtime dsp_reset_ns = 0.0;
  realtime adc_reset_ns = 0.0;
  realtime cfg_reset_ns = 0.0;
  int traffic_words = 400;
  int shift_cycles = 64;
  string adc_file = "";

  logic dsp_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  bit clocks_on = 1'b1;
  bit scan_clock_on = 1'b0;

  logic dsp_rst_n;
  logic adc_rst_n;
  logic cfg_rst_n;
  logic adc_valid;
  logic [ADC_W-1:0] adc_data;
  logic symbol_valid;
  logic [SLICES*SYMBOL_W-1:0] symbol_data;
  logic cfg_in_valid;
  logic cfg_in_ready;
  logic [31:0] cfg_in_data;
  logic cfg_in_last;
  logic cfg_out_valid;
  logic cfg_out_ready;
  logic [31:0] cfg_out_data;
  logic cfg_out_last;
  logic scan_mode;
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  logic [ADC_W-1:0] words [MAX_WORDS];

  mindoro_eq dut (
    .adc_clk      (adc_clk),
    .adc_rst_n    (adc_rst_n),
    .adc_valid    (adc_valid),
    .adc_data     (adc_data),
    .symbol_valid (symbol_valid),
    .symbol_data  (symbol_data),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_in_valid (cfg_in_valid),
    .cfg_in_ready (cfg_in_ready),
    .cfg_in_data  (cfg_in_data),
    .cfg_in_last  (cfg_in_last),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data (cfg_out_data),
    .cfg_out_last (cfg_out_last),
    .dsp_clk      (dsp_clk),
    .dsp_rst_n    (dsp_rst_n),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Slice valid outputs as the top sees them
  logic [SLICES-1:0] slice_gradient_valid;
  logic [SLICES-1:0] slice_fourth_valid;
  logic [SLICES-1:0] slice_symbol_valid;

  assign slice_gradient_valid = {dut.u_slice_7.gradient_valid, dut.u_slice_6.gradient_valid,
                                 dut.u_slice_5.gradient_valid, dut.u_slice_4.gradient_valid,
                                 dut.u_slice_3.gradient_valid, dut.u_slice_2.gradient_valid,
                                 dut.u_slice_1.gradient_valid, dut.u_slice_0.gradient_valid};
  assign slice_fourth_valid = {dut.u_slice_7.fourth_valid, dut.u_slice_6.fourth_valid,
                               dut.u_slice_5.fourth_valid, dut.u_slice_4.fourth_valid,
                               dut.u_slice_3.fourth_valid, dut.u_slice_2.fourth_valid,
                               dut.u_slice_1.fourth_valid, dut.u_slice_0.fourth_valid};
  assign slice_symbol_valid = {dut.u_slice_7.symbol_valid, dut.u_slice_6.symbol_valid,
                               dut.u_slice_5.symbol_valid, dut.u_slice_4.symbol_valid,
                               dut.u_slice_3.symbol_valid, dut.u_slice_2.symbol_valid,
                               dut.u_slice_1.symbol_valid, dut.u_slice_0.symbol_valid};

  // Clocks
  initial begin
    void'($value$plusargs("dsp_period=%f", dsp_period));
    void'($value$plusargs("adc_period=%f", adc_period));
    void'($value$plusargs("cfg_period=%f", cfg_period));
    void'($value$plusargs("scan_period=%f", scan_period));
  end

  initial begin
    #0.1;
    forever begin
      #(dsp_period / 2.0);
      if (clocks_on)
        dsp_clk = ~dsp_clk;
      else
        dsp_clk = 1'b0;
    end
  end

  initial begin
    #0.377;
    forever begin
      #(adc_period / 2.0);
      if (clocks_on)
        adc_clk = ~adc_clk;
      else
        adc_clk = 1'b0;
    end
  end

  initial begin
    #0.211;
    forever begin
      #(cfg_period / 2.0);
      if (clocks_on)
        cfg_clk = ~cfg_clk;
      else
        cfg_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(scan_period / 2.0);
      if (scan_clock_on)
        scan_clk = ~scan_clk;
      else
        scan_clk = 1'b0;
    end
  end

  // Unknown checks
  // Each output is sampled on the falling edge of its own clock once its domain is out of reset.
  string phase_name = "";
  bit check_dsp = 1'b0;
  bit check_cfg = 1'b0;
  int dsp_samples = 0;
  int cfg_samples = 0;
  int symbol_blocks = 0;
  int responses = 0;
  int unknown [string];
  realtime first_unknown [string];

  function automatic void sample(string name, logic value);
    string key;
    key = {phase_name, " ", name};
    if (!unknown.exists(key))
      unknown[key] = 0;
    if ($isunknown(value)) begin
      if (unknown[key] == 0)
        first_unknown[key] = $realtime;
      if (unknown[key] < MAX_REPORTS)
        $display("[%0t] %s: %s is %b", $time, phase_name, name, value);
      unknown[key]++;
    end
  endfunction

  always @(negedge dsp_clk) begin
    if (check_dsp) begin
      dsp_samples++;
      sample("symbol_valid", symbol_valid);
      if (symbol_valid === 1'b1) begin
        symbol_blocks++;
        sample("symbol_data when valid", ^symbol_data);
      end
      for (int j = 0; j < SLICES; j++) begin
        sample($sformatf("u_slice_%0d.gradient_valid", j), slice_gradient_valid[j]);
        sample($sformatf("u_slice_%0d.fourth_valid", j), slice_fourth_valid[j]);
        sample($sformatf("u_slice_%0d.symbol_valid", j), slice_symbol_valid[j]);
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (check_cfg) begin
      cfg_samples++;
      sample("cfg_in_ready", cfg_in_ready);
      sample("cfg_out_valid", cfg_out_valid);
      sample("cfg_out_last", cfg_out_last);
      if (cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1 && cfg_out_last === 1'b1)
        responses++;
    end
  end

  // Steps
  task automatic quiet_inputs();
    adc_valid = 1'b0;
    adc_data = '0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_in_last = 1'b0;
    cfg_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  task automatic reset_at_minimum();
    realtime start;
    start = $realtime;
    $display("[%0t] %s: resets low for %0.1f, %0.1f and %0.1f ns (dsp, adc, cfg)", $time, phase_name,
             dsp_reset_ns, adc_reset_ns, cfg_reset_ns);
    dsp_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        #(dsp_reset_ns);
        dsp_rst_n = 1'b1;
        check_dsp = 1'b1;
      end
      begin
        #(adc_reset_ns);
        adc_rst_n = 1'b1;
      end
      begin
        #(cfg_reset_ns);
        cfg_rst_n = 1'b1;
        check_cfg = 1'b1;
      end
    join
    $display("[%0t] %s: resets released", $time, phase_name);
  endtask

  task automatic send_words();
    $display("[%0t] %s: %0d ADC words", $time, phase_name, traffic_words);
    for (int k = 0; k < traffic_words; k++) begin
      @(negedge adc_clk);
      adc_valid = 1'b1;
      adc_data = words[k % MAX_WORDS];
    end
    @(negedge adc_clk);
    adc_valid = 1'b0;
  endtask

  task automatic read_identity();
    int waited;
    waited = 0;
    @(negedge cfg_clk);
    while (cfg_in_ready !== 1'b1 && waited < 2000) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_in_ready !== 1'b1) begin
      $display("[%0t] %s: cfg_in_ready not high after %0d cfg_clk cycles", $time, phase_name, waited);
      return;
    end
    $display("[%0t] %s: reading ID", $time, phase_name);
    cfg_in_valid = 1'b1;
    cfg_in_data = 32'h2000_0000;
    cfg_in_last = 1'b1;
    @(negedge cfg_clk);
    cfg_in_valid = 1'b0;
    cfg_in_last = 1'b0;
    repeat (200)
      @(negedge cfg_clk);
  endtask

  task automatic run_phase(string name);
    phase_name = name;
    reset_at_minimum();
    fork
      send_words();
      read_identity();
    join
    repeat (200)
      @(negedge dsp_clk);
    $display("XCHECK %s samples dsp %0d cfg %0d symbols %0d responses %0d", name, dsp_samples, cfg_samples,
             symbol_blocks, responses);
    foreach (unknown[key])
      if (key.substr(0, name.len() - 1) == name)
        $display("XCHECK %s unknown %0d first %0.3f", key, unknown[key],
                 unknown[key] ? first_unknown[key] : 0.0);
    check_dsp = 1'b0;
    check_cfg = 1'b0;
    dsp_samples = 0;
    cfg_samples = 0;
    symbol_blocks = 0;
    responses = 0;
  endtask

  // Shift with unknown data, as a scan test leaves the registers
  task automatic shift_unknown();
    phase_name = "shift";
    $display("[%0t] shift: %0d scan_clk cycles with unknown inputs", $time, shift_cycles);
    clocks_on = 1'b0;
    #(4.0 * cfg_period);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    adc_valid = 1'bx;
    adc_data = 'x;
    cfg_in_valid = 1'bx;
    cfg_in_data = 'x;
    cfg_in_last = 1'bx;
    scan_in = 'x;
    scan_clock_on = 1'b1;
    repeat (shift_cycles)
      @(posedge scan_clk);
    scan_clock_on = 1'b0;
    #(scan_period);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    quiet_inputs();
    clocks_on = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("dsp_reset_ns=%f", dsp_reset_ns));
    void'($value$plusargs("adc_reset_ns=%f", adc_reset_ns));
    void'($value$plusargs("cfg_reset_ns=%f", cfg_reset_ns));
    void'($value$plusargs("words=%d", traffic_words));
    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    if (!$value$plusargs("adc_file=%s", adc_file) || dsp_reset_ns <= 0.0 || adc_reset_ns <= 0.0
        || cfg_reset_ns <= 0.0) begin
      $display("XCHECK error: settings missing");
      $finish;
    end
    $readmemh(adc_file, words);
    scan_mode = 1'b0;
    quiet_inputs();

    run_phase("power-up");
    shift_unknown();
    run_phase("after-shift");
    $display("XCHECK done");
    $finish;
  end

endmodule
