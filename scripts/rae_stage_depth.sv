// Aligner, staging FIFO and egress register as one unit, for a wireless depth estimate
module rae_stage_depth (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         op_valid,
  input  logic [9:0]   op_sid,
  input  logic [5:0]   op_pre_length,
  input  logic [5:0]   op_post_length,
  input  logic         op_data_enable,
  input  logic [255:0] op_data,
  input  logic [5:0]   op_count,
  input  logic         op_header_gap,
  input  logic [5:0]   op_header_position,
  input  logic         op_data_gap,
  input  logic [6:0]   op_shift,
  input  logic [4:0]   op_merge,
  input  logic [6:0]   op_take,
  input  logic         op_emit_all,
  input  logic         op_sor,
  input  logic         op_header_crc_valid,
  input  logic [5:0]   op_header_crc_high,
  input  logic         op_header_crc_first,
  input  logic         op_header_crc_last,
  input  logic         op_data_crc_valid,
  input  logic [5:0]   op_data_crc_low,
  input  logic [5:0]   op_data_crc_high,
  input  logic         op_data_crc_first,
  input  logic         op_data_crc_last,

  output logic         header_crc_valid,
  output logic [255:0] header_crc_data,
  output logic [5:0]   header_crc_low,
  output logic [5:0]   header_crc_high,
  output logic         header_crc_first,
  output logic         header_crc_last,
  input  logic         header_crc_done,
  input  logic         header_crc_done_last,
  input  logic [31:0]  header_crc_result,
  output logic         data_crc_valid,
  output logic [255:0] data_crc_data,
  output logic [5:0]   data_crc_low,
  output logic [5:0]   data_crc_high,
  output logic         data_crc_first,
  output logic         data_crc_last,
  input  logic         data_crc_done,
  input  logic         data_crc_done_last,
  input  logic [31:0]  data_crc_result,

  input  logic         out_ready,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [31:0]  out_keep,
  output logic [9:0]   out_sid,
  output logic         out_sor,
  output logic         out_eor,

  output logic [8:0]   fifo_free,
  output logic         egress_stalled,
  output logic         busy
);

  logic [1:0]   queue_valid;
  logic [1:0][255:0] queue_data;
  logic [1:0][5:0] queue_count;
  logic [1:0][9:0] queue_sid;
  logic [1:0]   queue_sor;
  logic [1:0]   queue_eor;
  logic [1:0]   queue_pop;
  logic         aligner_busy;
  logic         fifo_busy;
  logic         egress_busy;

  rae_aligner u_aligner (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .op_valid             (op_valid),
    .op_sid               (op_sid),
    .op_pre_length        (op_pre_length),
    .op_post_length       (op_post_length),
    .op_data_enable       (op_data_enable),
    .op_data              (op_data),
    .op_count             (op_count),
    .op_header_gap        (op_header_gap),
    .op_header_position   (op_header_position),
    .op_data_gap          (op_data_gap),
    .op_shift             (op_shift),
    .op_merge             (op_merge),
    .op_take              (op_take),
    .op_emit_all          (op_emit_all),
    .op_sor               (op_sor),
    .op_header_crc_valid  (op_header_crc_valid),
    .op_header_crc_high   (op_header_crc_high),
    .op_header_crc_first  (op_header_crc_first),
    .op_header_crc_last   (op_header_crc_last),
    .op_data_crc_valid    (op_data_crc_valid),
    .op_data_crc_low      (op_data_crc_low),
    .op_data_crc_high     (op_data_crc_high),
    .op_data_crc_first    (op_data_crc_first),
    .op_data_crc_last     (op_data_crc_last),
    .header_crc_valid     (header_crc_valid),
    .header_crc_data      (header_crc_data),
    .header_crc_low       (header_crc_low),
    .header_crc_high      (header_crc_high),
    .header_crc_first     (header_crc_first),
    .header_crc_last      (header_crc_last),
    .header_crc_done      (header_crc_done),
    .header_crc_done_last (header_crc_done_last),
    .header_crc_result    (header_crc_result),
    .data_crc_valid       (data_crc_valid),
    .data_crc_data        (data_crc_data),
    .data_crc_low         (data_crc_low),
    .data_crc_high        (data_crc_high),
    .data_crc_first       (data_crc_first),
    .data_crc_last        (data_crc_last),
    .data_crc_done        (data_crc_done),
    .data_crc_done_last   (data_crc_done_last),
    .data_crc_result      (data_crc_result),
    .queue_valid          (queue_valid),
    .queue_data           (queue_data),
    .queue_count          (queue_count),
    .queue_sid            (queue_sid),
    .queue_sor            (queue_sor),
    .queue_eor            (queue_eor),
    .queue_pop            (queue_pop),
    .busy                 (aligner_busy)
  );

  logic         head_valid;
  logic [255:0] head_data;
  logic [5:0]   head_count;
  logic [9:0]   head_sid;
  logic         head_sor;
  logic         head_eor;
  logic         head_room;

  rae_stage_fifo u_stage_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .queue_valid (queue_valid),
    .queue_data  (queue_data),
    .queue_count (queue_count),
    .queue_sid   (queue_sid),
    .queue_sor   (queue_sor),
    .queue_eor   (queue_eor),
    .queue_pop   (queue_pop),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_count  (head_count),
    .head_sid    (head_sid),
    .head_sor    (head_sor),
    .head_eor    (head_eor),
    .head_room   (head_room),
    .free_count  (fifo_free),
    .busy        (fifo_busy)
  );

  rae_egress u_egress (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (head_valid),
    .in_data   (head_data),
    .in_count  (head_count),
    .in_sid    (head_sid),
    .in_sor    (head_sor),
    .in_eor    (head_eor),
    .in_room   (head_room),
    .out_ready (out_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_keep  (out_keep),
    .out_sid   (out_sid),
    .out_sor   (out_sor),
    .out_eor   (out_eor),
    .stalled   (egress_stalled),
    .busy      (egress_busy)
  );

  assign busy = aligner_busy || fifo_busy || egress_busy;

endmodule
