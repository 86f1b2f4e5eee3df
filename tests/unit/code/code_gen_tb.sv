// =============================================================================
// code_gen_tb.sv  Code generator against the model vectors
// =============================================================================

module code_gen_tb;

  localparam int CYCLES = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        step;
  logic [31:0] code_rate;
  logic [2:0]  el_spacing;
  logic        code_select;
  logic        track_clock;
  logic        load;
  logic [19:0] load_chip;
  logic [31:0] load_frac;
  logic        early_chip;
  logic        prompt_chip;
  logic        late_chip;
  logic        range_chip;
  logic [24:0] tap_code;
  logic [51:0] code_phase;

  logic [90:0] stimulus [CYCLES];
  logic [81:0] expected [CYCLES];
  string       vector_dir;
  int          errors = 0;
  int          checks = 0;

  puku_code_gen dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .step        (step),
    .code_rate   (code_rate),
    .el_spacing  (el_spacing),
    .code_select (code_select),
    .track_clock (track_clock),
    .load        (load),
    .load_chip   (load_chip),
    .load_frac   (load_frac),
    .early_chip  (early_chip),
    .prompt_chip (prompt_chip),
    .late_chip   (late_chip),
    .range_chip  (range_chip),
    .tap_code    (tap_code),
    .code_phase  (code_phase)
  );

  always #4 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/unit/code";
    end
    $readmemh({vector_dir, "/code_gen_in.hex"}, stimulus);
    $readmemh({vector_dir, "/code_gen_out.hex"}, expected);

    {step, load} = '0;
    code_rate   = '0;
    el_spacing  = '0;
    code_select = 1'b0;
    track_clock = 1'b0;
    load_chip   = '0;
    load_frac   = '0;
    #1 rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (expected[cycle][81]) begin
        checks++;
        if ({early_chip, prompt_chip, late_chip, range_chip, tap_code, code_phase}
            !== expected[cycle][80:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH cycle %0d got %h %h %h want %h", cycle,
                     {early_chip, prompt_chip, late_chip, range_chip}, tap_code, code_phase,
                     expected[cycle][80:0]);
          end
        end
      end
      {step, load, code_select, track_clock, el_spacing, code_rate, load_chip, load_frac}
        = stimulus[cycle];
    end

    $display("code_gen: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
