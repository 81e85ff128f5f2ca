// Analysis bank unit testbench

`timescale 1ns/1ps

module analysis_bank_tb;

  localparam int STREAM_CYCLES = 2060;
  localparam int TIMEOUT_CYCLES = 20000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         stream = 1'b0;
  logic         done;
  logic [255:0] prototype;

  // Memory buses: index 0 raw reference, 1 raw feedback, 2 reference subbands, 3 feedback subbands
  logic         dut_req [4];
  logic         dut_write [4];
  logic [7:0]   dut_addr [4];
  logic [127:0] dut_wdata [4];
  logic         tb_req [4];
  logic         tb_write [4];
  logic [7:0]   tb_addr [4];
  logic [127:0] tb_wdata [4];
  logic [127:0] rdata [4];

  logic [15:0]  prototype_file [16];
  logic [127:0] raw_ref_file [256];
  logic [127:0] raw_fb_file [256];
  logic [127:0] expect_ref_file [256];
  logic [127:0] expect_fb_file [256];
  logic [127:0] readback [2][256];
  string        case_dir;
  int           errors = 0;
  int           cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  analysis_bank dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .stream        (stream),
    .done          (done),
    .prototype     (prototype),
    .raw_ref_req   (dut_req[0]),
    .raw_ref_write (dut_write[0]),
    .raw_ref_addr  (dut_addr[0]),
    .raw_ref_rdata (rdata[0]),
    .raw_fb_req    (dut_req[1]),
    .raw_fb_write  (dut_write[1]),
    .raw_fb_addr   (dut_addr[1]),
    .raw_fb_rdata  (rdata[1]),
    .sub_ref_req   (dut_req[2]),
    .sub_ref_write (dut_write[2]),
    .sub_ref_addr  (dut_addr[2]),
    .sub_ref_wdata (dut_wdata[2]),
    .sub_fb_req    (dut_req[3]),
    .sub_fb_write  (dut_write[3]),
    .sub_fb_addr   (dut_addr[3]),
    .sub_fb_wdata  (dut_wdata[3])
  );

  assign dut_wdata[0] = '0;
  assign dut_wdata[1] = '0;

  // Merge requests as the top level does
  for (genvar i = 0; i < 4; i++) begin : g_memory
    sram_256x128 u_memory (
      .clk   (clk),
      .rst_n (rst_n),
      .req   (dut_req[i] | tb_req[i]),
      .write (dut_write[i] | tb_write[i]),
      .addr  (dut_addr[i] | tb_addr[i]),
      .wdata (dut_wdata[i] | tb_wdata[i]),
      .rdata (rdata[i])
    );
  end

  // Check the request rules in every cycle
  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < 4; i++) begin
        if (!dut_req[i] && (dut_write[i] || dut_addr[i] != 0 || dut_wdata[i] != 0)) begin
          $display("ERROR cycle %0d: memory %0d has request fields without a request", cycle, i);
          errors++;
        end
        if (dut_req[i] && tb_req[i]) begin
          $display("ERROR cycle %0d: memory %0d requested while the testbench uses it", cycle, i);
          errors++;
        end
      end
      if ((dut_req[0] && dut_write[0]) || (dut_req[1] && dut_write[1])) begin
        $display("ERROR cycle %0d: write to a raw memory", cycle);
        errors++;
      end
      if ((dut_req[2] && !dut_write[2]) || (dut_req[3] && !dut_write[3])) begin
        $display("ERROR cycle %0d: read from a subband memory", cycle);
        errors++;
      end
      if ((dut_req[0] || dut_req[2]) && stream) begin
        $display("ERROR cycle %0d: reference memory used on the feedback stream", cycle);
        errors++;
      end
      if ((dut_req[1] || dut_req[3]) && !stream) begin
        $display("ERROR cycle %0d: feedback memory used on the reference stream", cycle);
        errors++;
      end
    end
  end

  task automatic idle_bench();
    for (int i = 0; i < 4; i++) begin
      tb_req[i] = 1'b0;
      tb_write[i] = 1'b0;
      tb_addr[i] = '0;
      tb_wdata[i] = '0;
    end
  endtask

  // Fill raw memories with the stream and subband memories with a marker
  task automatic load_memories();
    for (int w = 0; w < 256; w++) begin
      for (int i = 0; i < 4; i++) begin
        tb_req[i] = 1'b1;
        tb_write[i] = 1'b1;
        tb_addr[i] = 8'(w);
        tb_wdata[i] = i == 0 ? raw_ref_file[w] : i == 1 ? raw_fb_file[w] : {32{4'hd}};
      end
      @(posedge clk);
      #0.1;
    end
    idle_bench();
  endtask

  // Read both subband memories back
  task automatic read_memories();
    for (int w = 0; w < 257; w++) begin
      for (int i = 2; i < 4; i++) begin
        tb_req[i] = w < 256;
        tb_addr[i] = w < 256 ? 8'(w) : 8'd0;
      end
      @(posedge clk);
      #0.1;
      if (w >= 1) begin
        readback[0][w - 1] = rdata[2];
        readback[1][w - 1] = rdata[3];
      end
    end
    idle_bench();
  endtask

  // Run one stream and time it from start to done
  task automatic run_stream(input logic which);
    int started;
    stream = which;
    start = 1'b1;
    @(posedge clk);
    #0.1;
    started = cycle;
    start = 1'b0;
    while (!done) begin
      @(posedge clk);
      #0.1;
      if (cycle - started > TIMEOUT_CYCLES) begin
        $display("ERROR: no done on stream %0d", which);
        errors++;
        break;
      end
    end
    $display("stream %0d: start to done %0d cycles", which, cycle - started + 1);
    if (cycle - started + 1 != STREAM_CYCLES) begin
      $display("ERROR: stream %0d took %0d cycles, expected %0d", which, cycle - started + 1, STREAM_CYCLES);
      errors++;
    end
    @(posedge clk);
    #0.1;
    if (done) begin
      $display("ERROR: done longer than one cycle");
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("ERROR: no +case");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({case_dir, "/prototype.hex"}, prototype_file);
    $readmemh({case_dir, "/raw_ref.hex"}, raw_ref_file);
    $readmemh({case_dir, "/raw_fb.hex"}, raw_fb_file);
    $readmemh({case_dir, "/sub_ref.hex"}, expect_ref_file);
    $readmemh({case_dir, "/sub_fb.hex"}, expect_fb_file);
    for (int k = 0; k < 16; k++)
      prototype[16*k +: 16] = prototype_file[k];
    idle_bench();

    $display("case %s: reset", case_dir);
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    load_memories();

    $display("case %s: reference stream", case_dir);
    repeat (3) @(posedge clk);
    #0.1;
    run_stream(1'b0);

    $display("case %s: feedback stream", case_dir);
    repeat (5) @(posedge clk);
    #0.1;
    run_stream(1'b1);

    $display("case %s: compare", case_dir);
    repeat (4) @(posedge clk);
    #0.1;
    read_memories();
    for (int s = 0; s < 2; s++) begin
      for (int w = 0; w < 256; w++) begin
        logic [127:0] expected;
        expected = s == 0 ? expect_ref_file[w] : expect_fb_file[w];
        if (readback[s][w] !== expected) begin
          if (errors < 20)
            $display("ERROR stream %0d word %0d: got %h expected %h", s, w, readback[s][w], expected);
          errors++;
        end
      end
    end

    $display("case %s: %0d errors", case_dir, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
