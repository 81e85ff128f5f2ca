// Basis generator unit testbench

`timescale 1ns/1ps

module basis_gen_tb;

  localparam int SAMPLES = 246;
  localparam int LATENCY = 261;
  localparam int MAX_PASSES = 1024;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pass_start = 1'b0;
  logic [1:0]   pass_subband = '0;
  logic [4:0]   pass_u0 = '0;
  logic [4:0]   pass_v0 = '0;
  logic [4:0]   pass_u1 = '0;
  logic [4:0]   pass_v1 = '0;
  logic         op_valid;
  logic         op_first;
  logic         op_last;
  logic [31:0]  op_u0;
  logic [31:0]  op_v0;
  logic [31:0]  op_u1;
  logic [31:0]  op_v1;

  // Memory buses: index 0 reference subbands, 1 feedback subbands
  logic         dut_req [2];
  logic         dut_write [2];
  logic [7:0]   dut_addr [2];
  logic         tb_req [2];
  logic [7:0]   tb_addr [2];
  logic [127:0] tb_wdata [2];
  logic [127:0] rdata [2];

  logic [127:0] ref_file [256];
  logic [127:0] fb_file [256];
  logic [39:0]  pass_file [MAX_PASSES + 1];
  logic [127:0] expect_file [MAX_PASSES * SAMPLES];
  string        case_dir;
  int           passes;
  int           errors = 0;
  int           cycle = 0;
  int           start_cycle [$];
  int           received = 0;
  int           run_length = 0;
  int           latency_min = 1 << 30;
  int           latency_max = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  basis_gen dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pass_start    (pass_start),
    .pass_subband  (pass_subband),
    .pass_u0       (pass_u0),
    .pass_v0       (pass_v0),
    .pass_u1       (pass_u1),
    .pass_v1       (pass_v1),
    .sub_ref_req   (dut_req[0]),
    .sub_ref_write (dut_write[0]),
    .sub_ref_addr  (dut_addr[0]),
    .sub_ref_rdata (rdata[0]),
    .sub_fb_req    (dut_req[1]),
    .sub_fb_write  (dut_write[1]),
    .sub_fb_addr   (dut_addr[1]),
    .sub_fb_rdata  (rdata[1]),
    .op_valid      (op_valid),
    .op_first      (op_first),
    .op_last       (op_last),
    .op_u0         (op_u0),
    .op_v0         (op_v0),
    .op_u1         (op_u1),
    .op_v1         (op_v1)
  );

  // Merge requests as the top level does
  for (genvar i = 0; i < 2; i++) begin : g_memory
    sram_256x128 u_memory (
      .clk   (clk),
      .rst_n (rst_n),
      .req   (dut_req[i] | tb_req[i]),
      .write (dut_write[i] | tb_req[i]),
      .addr  (dut_addr[i] | tb_addr[i]),
      .wdata (tb_wdata[i]),
      .rdata (rdata[i])
    );
  end

  // Check the request rules
  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < 2; i++) begin
        if (!dut_req[i] && dut_addr[i] != 0) begin
          $display("ERROR cycle %0d: memory %0d has an address without a request", cycle, i);
          errors++;
        end
        if (dut_write[i]) begin
          $display("ERROR cycle %0d: write to memory %0d", cycle, i);
          errors++;
        end
      end
    end
  end

  // Check every streamed sample against the reference
  always @(posedge clk) begin
    if (rst_n) begin
      if (op_valid) begin
        if (received >= passes * SAMPLES) begin
          $display("ERROR cycle %0d: more samples than passes", cycle);
          errors++;
        end else if ({op_v1, op_u1, op_v0, op_u0} !== expect_file[received]) begin
          if (errors < 20)
            $display("ERROR cycle %0d: pass %0d sample %0d got %h expected %h", cycle, received / SAMPLES,
                     received % SAMPLES, {op_v1, op_u1, op_v0, op_u0}, expect_file[received]);
          errors++;
        end
        if (op_first != (run_length == 0) || op_last != (run_length == SAMPLES - 1)) begin
          $display("ERROR cycle %0d: first %0d last %0d at sample %0d", cycle, op_first, op_last, run_length);
          errors++;
        end
        received++;
        run_length = op_last ? 0 : run_length + 1;
        if (op_last) begin
          if (start_cycle.size() == 0) begin
            $display("ERROR cycle %0d: last sample without a pass", cycle);
            errors++;
          end else begin
            int latency;
            latency = cycle - start_cycle.pop_front();
            latency_min = latency < latency_min ? latency : latency_min;
            latency_max = latency > latency_max ? latency : latency_max;
          end
        end
      end else begin
        if (op_first || op_last) begin
          $display("ERROR cycle %0d: first or last without valid", cycle);
          errors++;
        end
        if ({op_v1, op_u1, op_v0, op_u0} !== 128'd0) begin
          $display("ERROR cycle %0d: operands not zero without valid", cycle);
          errors++;
        end
        if (run_length != 0) begin
          $display("ERROR cycle %0d: valid dropped after %0d samples", cycle, run_length);
          errors++;
          run_length = 0;
        end
      end
    end
  end

  task automatic load_memories();
    for (int w = 0; w < 256; w++) begin
      for (int i = 0; i < 2; i++) begin
        tb_req[i] = 1'b1;
        tb_addr[i] = 8'(w);
        tb_wdata[i] = i == 0 ? ref_file[w] : fb_file[w];
      end
      @(posedge clk);
      #0.1;
    end
    for (int i = 0; i < 2; i++) begin
      tb_req[i] = 1'b0;
      tb_addr[i] = '0;
      tb_wdata[i] = '0;
    end
  endtask

  // Issue the passes, with random selectors between the start pulses
  task automatic issue_passes();
    for (int p = 0; p < passes; p++) begin
      logic [39:0] entry;
      int spacing;
      entry = pass_file[p + 1];
      spacing = int'(entry[39:24]);
      for (int c = 1; c < spacing; c++) begin
        {pass_subband, pass_u0, pass_v0, pass_u1, pass_v1} = 22'($urandom);
        @(posedge clk);
        #0.1;
      end
      pass_start = 1'b1;
      pass_subband = entry[21:20];
      pass_u0 = entry[19:15];
      pass_v0 = entry[14:10];
      pass_u1 = entry[9:5];
      pass_v1 = entry[4:0];
      @(posedge clk);
      #0.1;
      start_cycle.push_back(cycle - 1);
      pass_start = 1'b0;
      {pass_subband, pass_u0, pass_v0, pass_u1, pass_v1} = 22'($urandom);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("ERROR: no +case");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({case_dir, "/sub_ref.hex"}, ref_file);
    $readmemh({case_dir, "/sub_fb.hex"}, fb_file);
    $readmemh({case_dir, "/passes.hex"}, pass_file);
    $readmemh({case_dir, "/operands.hex"}, expect_file);
    passes = int'(pass_file[0]);
    for (int i = 0; i < 2; i++) begin
      tb_req[i] = 1'b0;
      tb_addr[i] = '0;
      tb_wdata[i] = '0;
    end

    $display("case %s: reset", case_dir);
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    load_memories();

    $display("case %s: %0d passes", case_dir, passes);
    repeat (3) @(posedge clk);
    #0.1;
    issue_passes();
    repeat (LATENCY + 10) @(posedge clk);
    #0.1;

    if (received != passes * SAMPLES) begin
      $display("ERROR: %0d samples received, expected %0d", received, passes * SAMPLES);
      errors++;
    end
    if (latency_min != LATENCY || latency_max != LATENCY) begin
      $display("ERROR: pass start to last sample %0d to %0d cycles, expected %0d", latency_min, latency_max, LATENCY);
      errors++;
    end
    $display("case %s: pass start to last sample %0d cycles, %0d samples, %0d errors", case_dir, latency_max,
             received, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #1000000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
