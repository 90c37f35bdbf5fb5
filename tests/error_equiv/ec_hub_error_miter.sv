// Error pairing, grade against release
module ec_hub_error_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        link_live_next,
  input logic [2:0]  delay,
  input logic        rx_read,
  input logic        output_load,
  input logic        dsp_err_valid,
  input logic [55:0] dsp_err_data
);

  // Link state as the link control registers it
  logic link_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_live <= 1'b0;
    end else begin
      link_live <= link_live_next;
    end
  end

  logic [55:0] released_error;
  logic        released_error_ok;
  logic        released_late;
  logic [55:0] grade_error;
  logic        grade_error_ok;
  logic        grade_late;

  ec_hub_error_released u_released (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_live      (link_live),
    .delay          (delay),
    .rx_read        (rx_read),
    .output_load    (output_load),
    .dsp_err_valid  (dsp_err_valid),
    .dsp_err_data   (dsp_err_data),
    .frame_error    (released_error),
    .frame_error_ok (released_error_ok),
    .late_event     (released_late)
  );

  ec_hub_error u_grade (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_live      (link_live),
    .link_live_next (link_live_next),
    .delay          (delay),
    .rx_read        (rx_read),
    .output_load    (output_load),
    .dsp_err_valid  (dsp_err_valid),
    .dsp_err_data   (dsp_err_data),
    .frame_error    (grade_error),
    .frame_error_ok (grade_error_ok),
    .late_event     (grade_late)
  );

  // Compare every output and count at every edge out of reset
  always @(posedge clk) begin
    if (rst_n) begin
      assert (grade_error == released_error && grade_error_ok == released_error_ok && grade_late == released_late)
        else $error("outputs differ: frame_error %h and %h, ok %b and %b, late %b and %b", released_error,
                    grade_error, released_error_ok, grade_error_ok, released_late, grade_late);
      assert (u_grade.outputs_waiting == u_released.outputs_waiting && u_grade.reads_ahead == u_released.reads_ahead
              && u_grade.reads_seen == u_released.reads_seen && u_grade.read_slot == u_released.read_slot
              && u_grade.error_slot == u_released.error_slot && u_grade.error_buffer == u_released.error_buffer)
        else $error("counts differ: outputs waiting %0d and %0d, reads ahead %0d and %0d, error slot %0d and %0d",
                    u_released.outputs_waiting, u_grade.outputs_waiting, u_released.reads_ahead, u_grade.reads_ahead,
                    u_released.error_slot, u_grade.error_slot);
    end
  end

endmodule
