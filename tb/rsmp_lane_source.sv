module rsmp_lane_source
  import rsmp_tb_pkg::*;
(
  input  logic        lane_clk,
  input  logic        sending,
  input  logic        dropping,
  output logic        lane_valid,
  output logic [11:0] lane_i,
  output logic [11:0] lane_q,
  output logic        lane_marker
);

  localparam int DEPTH = 1 << 16;
  localparam logic [27:0] SAMPLE_END = 28'hfff_ffff;

  // driven while lane_valid is low, so that a write side which ignores lane_valid is seen
  localparam logic [24:0] INVALID_WORD = {1'b1, 12'h800, 12'h800};

  logic [27:0] samples [DEPTH];
  int          sample_count;
  int          index;

  initial begin
    sample_count = 0;
    index = 0;
  end

  task automatic load(input string path, input int lines);
    for (int m = 0; m < DEPTH; m++)
      samples[m] = SAMPLE_END;
    $readmemh(path, samples);
    index = 0;
    sample_count = 0;
    while (sample_count < DEPTH && samples[sample_count] !== SAMPLE_END)
      sample_count++;
    if (sample_count != lines)
      report_error($sformatf("%s holds %0d lines, the case says %0d", path, sample_count, lines));
  endtask

  // the first marker at least ahead samples on moves one sample later, as from a late ADC
  task automatic delay_marker(input int ahead, output int moved);
    moved = -1;
    for (int m = index + ahead; m + 1 < sample_count; m++)
      if (samples[m][24]) begin
        samples[m][24] = 1'b0;
        samples[m + 1][24] = 1'b1;
        moved = m;
        return;
      end
  endtask

  // the sample just offered comes once more, as from an ADC one sample later
  task automatic repeat_sample();
    if (index > 0)
      index = index - 1;
  endtask

  // a dropped sample is not offered, but the stream goes on in time
  assign lane_valid = sending && !dropping && index < sample_count;
  assign {lane_marker, lane_i, lane_q} = lane_valid ? samples[index][24:0] : INVALID_WORD;

  always @(posedge lane_clk)
    if (sending && index < sample_count)
      index <= index + 1;

endmodule
