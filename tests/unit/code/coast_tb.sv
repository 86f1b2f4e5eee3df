// =============================================================================
// coast_tb.sv  Coast predictor against the model vectors
// =============================================================================

module coast_tb;

  localparam int CYCLES  = 700000;
  localparam int RECORDS = 4000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;

  logic        upd_valid;
  logic        upd_locked;
  logic [31:0] upd_carr_phase;
  logic [31:0] upd_carr_rate;
  logic [31:0] upd_code_phase;
  logic [31:0] upd_code_rate;
  logic [15:0] upd_samples;
  logic [3:0]  span_log2;
  logic        restart;
  logic [31:0] pred_carr_rate;
  logic [31:0] pred_code_rate;
  logic        pred_valid;
  logic        slope_valid;
  logic [15:0] elapsed;
  logic [8:0]  wr_ptr;
  logic [8:0]  run_length;
  logic        sat_event;
  logic [31:0] ref_carr_phase;
  logic [31:0] ref_carr_rate;
  logic [31:0] ref_code_phase;
  logic [31:0] ref_code_rate;
  logic        lane_strobe;
  logic        lane_present;
  logic        sample_strobe;
  logic        sample_real;
  logic [19:0] sample_interval;
  logic        interval_valid;
  logic        hist_sel;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        hist_ack;
  logic [31:0] hist_rdata;

  logic [199:0] stimulus [CYCLES];
  logic [23:0]  expected [CYCLES];
  logic [227:0] status   [RECORDS];
  logic [31:0]  reads    [RECORDS];
  string        vector_dir;
  int           errors = 0;
  int           strobe_checks = 0;
  int           status_checks = 0;
  int           read_checks = 0;
  int           saturations = 0;
  int           spacing_checks = 0;
  int           spacing_errors = 0;
  int           last_strobe = -4;

  puku_coast dut (.*);

  always #4 clk = ~clk;

  task automatic report(input string what, input int cycle);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH %s at cycle %0d", what, cycle);
    end
  endtask

  always @(posedge clk) begin
    if (sat_event) begin
      saturations++;
    end
  end

  initial begin
    logic [199:0] word;
    logic [11:0]  held_addr;
    logic [31:0]  held_wdata;
    logic         held_write;
    logic         busy;
    int           status_index;

    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/unit/code";
    end
    $readmemh({vector_dir, "/coast_in.hex"}, stimulus);
    $readmemh({vector_dir, "/coast_out.hex"}, expected);
    $readmemh({vector_dir, "/coast_status.hex"}, status);
    $readmemh({vector_dir, "/coast_reads.hex"}, reads);

    {upd_valid, upd_locked, restart, lane_strobe, lane_present, hist_sel, reg_write} = '0;
    {upd_carr_phase, upd_carr_rate, upd_code_phase, upd_code_rate} = '0;
    upd_samples  = '0;
    span_log2    = '0;
    reg_addr     = '0;
    reg_wdata    = '0;
    held_addr    = '0;
    held_wdata   = '0;
    held_write   = 1'b0;
    busy         = 1'b0;
    status_index = 0;
    #1 rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // Response to the held request
      if (hist_ack) begin
        busy = 1'b0;
        if (!held_write) begin
          read_checks++;
          if (hist_rdata !== reads[read_checks - 1]) begin
            report("history read", cycle);
            $display("  read %0d got %h want %h", read_checks - 1, hist_rdata,
                     reads[read_checks - 1]);
          end
        end
      end

      word = stimulus[cycle];
      upd_valid      = word[199];
      upd_locked     = word[198];
      restart        = word[197];
      lane_strobe    = word[196];
      lane_present   = word[195];
      hist_sel       = word[194];
      span_log2      = word[191:188];
      upd_samples    = word[187:172];
      upd_carr_phase = word[127:96];
      upd_carr_rate  = word[95:64];
      upd_code_phase = word[63:32];
      upd_code_rate  = word[31:0];
      if (hist_sel) begin
        if (busy) begin
          report("request while busy", cycle);
        end
        busy       = 1'b1;
        held_write = word[193];
        held_addr  = word[171:160];
        held_wdata = word[159:128];
      end
      reg_write = held_write;
      reg_addr  = held_addr;
      reg_wdata = held_wdata;
      #1;

      // Saturation of the update two cycles back
      if (sat_event !== expected[cycle][23]) begin
        report("saturation", cycle);
      end

      // Strobes now, interval as left by the previous cycle
      strobe_checks++;
      if ({sample_strobe, sample_real} !== expected[cycle][22:21]) begin
        report("sample strobe", cycle);
      end
      if (sample_strobe === 1'b1) begin
        spacing_checks++;
        if (cycle - last_strobe < 4) begin
          spacing_errors++;
          report("strobe spacing", cycle);
          $display("  strobes at cycles %0d and %0d", last_strobe, cycle);
        end
        last_strobe = cycle;
      end
      if (cycle > 0 && {interval_valid, sample_interval} !== expected[cycle - 1][20:0]) begin
        report("sample interval", cycle);
      end

      if (word[192]) begin
        status_checks++;
        if ({pred_carr_rate, pred_code_rate, pred_valid, slope_valid, elapsed, wr_ptr,
             run_length, ref_carr_phase, ref_carr_rate, ref_code_phase, ref_code_rate}
            !== status[status_index]) begin
          report("status", cycle);
          $display("  got  %h", {pred_carr_rate, pred_code_rate, pred_valid, slope_valid,
                                 elapsed, wr_ptr, run_length, ref_carr_phase, ref_carr_rate,
                                 ref_code_phase, ref_code_rate});
          $display("  want %h", status[status_index]);
        end
        status_index++;
      end
    end

    $display("coast: %0d strobe, %0d spacing, %0d status, %0d read checks, %0d saturations",
             strobe_checks, spacing_checks, status_checks, read_checks, saturations);
    $display("coast: %0d errors, %0d of them in strobe spacing", errors, spacing_errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
