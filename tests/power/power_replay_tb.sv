// Replays recorded inputs on the design and dumps its activity
`timescale 1ns/1ps
module power_replay_tb;

  logic [319:0] inputs = '0;
  logic         in_ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic [31:0]  out_keep;
  logic [9:0]   out_sid;
  logic         out_sor;
  logic         out_eor;
  logic         desc_valid;
  logic [63:0]  desc_data;
  logic [7:0]   scan_out;

  catamarca_rae dut (
    .core_clk    (inputs[319]),
    .core_rst_n  (inputs[318]),
    .ref_clk     (inputs[317]),
    .ref_rst_n   (inputs[316]),
    .in_valid    (inputs[315]),
    .in_data     (inputs[314:59]),
    .in_keep     (inputs[58:27]),
    .in_sid      (inputs[26:17]),
    .in_last     (inputs[16]),
    .in_ready    (in_ready),
    .out_valid   (out_valid),
    .out_ready   (inputs[15]),
    .out_data    (out_data),
    .out_keep    (out_keep),
    .out_sid     (out_sid),
    .out_sor     (out_sor),
    .out_eor     (out_eor),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_credit (inputs[14]),
    .scan_en     (inputs[13]),
    .test_mode   (inputs[12]),
    .scan_in     (inputs[11:4]),
    .scan_out    (scan_out)
  );

  // Transfers, compared with the recorded run's at the end
  longint egress_beats = 0;
  longint descriptors = 0;

  always @(posedge inputs[319]) begin
    if (out_valid && inputs[15])
      egress_beats++;
    if (desc_valid)
      descriptors++;
  end

  string record_path;
  string dump_path;
  string word;
  string line;
  int record_file;
  longint time_ps;
  longint now_ps;
  longint recorded_beats;
  longint recorded_descriptors;
  int fields;
  bit ended = 1'b0;

  initial begin
    if (!$value$plusargs("record=%s", record_path) || !$value$plusargs("dump=%s", dump_path)) begin
      $display("POWER REPLAY ERROR no +record=FILE or +dump=FILE");
      $fatal(1);
    end
    record_file = $fopen(record_path, "r");
    if (record_file == 0) begin
      $display("POWER REPLAY ERROR cannot open %s", record_path);
      $fatal(1);
    end
    $dumpfile(dump_path);
    $dumpvars(0, dut);
    now_ps = 0;
    word = "";

    // Lines are read whole, since $fscanf into a string loses it in a process that waits. The end line
    // is judged by a flag for the same reason.
    forever begin
      fields = $fgets(line, record_file);
      if (fields == 0)
        break;
      fields = $sscanf(line, "%d %s", time_ps, word);
      if (fields != 2) begin
        $display("POWER REPLAY ERROR cannot read %s", line);
        $fatal(1);
      end
      if (time_ps > now_ps) begin
        #((time_ps - now_ps) / 1000.0);
        now_ps = time_ps;
      end
      if (word == "end") begin
        fields = $sscanf(line, "%d end %d %d", time_ps, recorded_beats, recorded_descriptors);
        ended = (fields == 3);
        break;
      end
      fields = $sscanf(word, "%h", inputs);
      if (fields != 1) begin
        $display("POWER REPLAY ERROR cannot read %s", word);
        $fatal(1);
      end
    end
    if (!ended) begin
      $display("POWER REPLAY ERROR the record ends without its end line");
      $fatal(1);
    end
    if (egress_beats != recorded_beats || descriptors != recorded_descriptors) begin
      $display("POWER REPLAY ERROR the replay gave %0d egress beats and %0d descriptors, the run %0d and %0d",
               egress_beats, descriptors, recorded_beats, recorded_descriptors);
      $fatal(1);
    end
    $display("POWER REPLAY END %0d egress beats, %0d descriptors", egress_beats, descriptors);
    $finish;
  end

endmodule
