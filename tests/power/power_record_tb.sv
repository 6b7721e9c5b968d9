// Records every change at the design's inputs in a testbench run, for replay with activity tracing
// Tracing a design that holds the bench stops the simulator (5.046) with an internal error, so the activity
// comes from a replay of these inputs on the design alone.
`timescale 1ps/1ps
module power_record_tb;

  catamarca_rae_tb bench_top ();

  // Inputs, most significant first, padded to whole hex digits
  wire [319:0] inputs = {bench_top.core_clk, bench_top.core_rst_n, bench_top.ref_clk, bench_top.ref_rst_n,
                         bench_top.in_valid, bench_top.in_data, bench_top.in_keep, bench_top.in_sid,
                         bench_top.in_last, bench_top.out_ready, bench_top.desc_credit, bench_top.scan_en,
                         bench_top.test_mode, bench_top.scan_in, 4'd0};

  string record_path;
  int record_file;
  longint egress_beats = 0;
  longint descriptors = 0;

  initial begin
    if (!$value$plusargs("record=%s", record_path)) begin
      $display("POWER RECORD ERROR no +record=FILE");
      $fatal(1);
    end
    record_file = $fopen(record_path, "w");
  end

  always @(inputs)
    $fwrite(record_file, "%0d %h\n", $time, inputs);

  // Transfers, which the replay must repeat
  always @(posedge bench_top.core_clk) begin
    if (bench_top.out_valid && bench_top.out_ready)
      egress_beats++;
    if (bench_top.desc_valid)
      descriptors++;
  end

  final begin
    $fwrite(record_file, "%0d end %0d %0d\n", $time, egress_beats, descriptors);
    $fclose(record_file);
  end

endmodule
