// Scan shift testbench

module shift_sim_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         test_clk = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = 16'b0;
  wire  [15:0]  scan_out;
  logic         probe = 1'b0;

  wire          llr_ready;
  wire          dec_valid;
  wire  [63:0]  dec_data;
  wire          dec_last;
  wire          dec_crc_ok;
  wire  [3:0]   dec_attempts;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;

  tornio_pdec dut (
    .clk(clk),
    .rst_n(rst_n),
    .llr_valid(1'b0),
    .llr_ready(llr_ready),
    .llr_data(192'b0),
    .llr_first(1'b0),
    .llr_last(1'b0),
    .llr_profile(3'b0),
    .dec_valid(dec_valid),
    .dec_ready(1'b0),
    .dec_data(dec_data),
    .dec_last(dec_last),
    .dec_crc_ok(dec_crc_ok),
    .dec_attempts(dec_attempts),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data(8'b0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  localparam int MAX_CYCLES = 100000;

  logic [15:0] pattern [MAX_CYCLES];
  string       stimulus_file;
  string       observed_file;
  int          cycles;
  int          observed;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("observed=%s", observed_file) ||
        !$value$plusargs("cycles=%d", cycles) ||
        cycles < 1 || cycles > MAX_CYCLES) begin
      $display("shift_sim: testbench needs +stimulus, +observed and +cycles (1 to %0d)", MAX_CYCLES);
      $fatal(1);
    end
    $readmemh(stimulus_file, pattern, 0, cycles - 1);
    observed = $fopen(observed_file, "w");
    if (observed == 0) begin
      $display("shift_sim: cannot write %s", observed_file);
      $fatal(1);
    end

    // Settle the clock muxes in shift mode
    #20;
    $fdisplay(observed, "%b", scan_out);

    // Shift one bit per test_clk period
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #5 test_clk = 1'b1;
      #5 test_clk = 1'b0;
      $fdisplay(observed, "%b", scan_out);
      if ((cycle + 1) % 200 == 0) begin
        $display("shift_sim: %0d of %0d cycles shifted", cycle + 1, cycles);
        $fflush;
      end
    end
    $fclose(observed);

    // Read back every scan flop
    #5 probe = 1'b1;
    #5 probe = 1'b0;
    $display("shift_sim: testbench done after %0d cycles", cycles);
    $finish;
  end

endmodule
