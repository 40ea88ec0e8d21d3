// Every table phase through dte_sincos, against round(32767 sin) and cos
`timescale 1ns / 1ps

module sincos_tb;

  localparam int WAIT_STAGES = 2;
  localparam int LATENCY = WAIT_STAGES + 2;
  localparam real PI = 3.14159265358979323846;

  logic               clk = 1'b0;
  logic [9:0]         phase = '0;
  logic [15:0]        gain = '0;
  logic signed [15:0] gain_cos;
  logic signed [15:0] gain_sin;

  dte_sincos #(
    .WAIT_STAGES(WAIT_STAGES)
  ) dut (
    .clk     (clk),
    .phase   (phase),
    .gain    (gain),
    .gain_cos(gain_cos),
    .gain_sin(gain_sin)
  );

  always #4.069 clk = !clk;

  // Rounded half away from zero, as the table is
  function automatic longint full_scale(real value);
    real scaled;
    scaled = 32767.0 * value;
    return scaled < 0.0 ? -longint'($floor(-scaled + 0.5)) : longint'($floor(scaled + 0.5));
  endfunction

  function automatic int scale(int gain_value, longint value);
    return int'((longint'(gain_value) * value + 16384) >>> 15);
  endfunction

  int sent_phase [$];
  int sent_gain [$];
  int errors = 0;
  int checks = 0;

  initial begin
    for (int step = 0; step < 1024 + LATENCY; step++) begin
      @(negedge clk);
      if (step >= LATENCY) begin
        int  expected_phase;
        int  expected_gain;
        real angle;
        expected_phase = sent_phase.pop_front();
        expected_gain = sent_gain.pop_front();
        angle = 2.0 * PI * expected_phase / 1024.0;
        checks++;
        if (gain_cos != scale(expected_gain, full_scale($cos(angle))) ||
            gain_sin != scale(expected_gain, full_scale($sin(angle)))) begin
          $error("phase %0d gain %0d: (%0d, %0d), expected (%0d, %0d)", expected_phase, expected_gain,
                 gain_cos, gain_sin, scale(expected_gain, full_scale($cos(angle))),
                 scale(expected_gain, full_scale($sin(angle))));
          errors++;
        end
      end
      if (step < 1024) begin
        phase = 10'(step);
        gain = step % 3 == 0 ? 16'h8000 : 16'((step * 977) % 32769);
        sent_phase.push_back(step);
        sent_gain.push_back(int'(gain));
      end
    end
    if (checks == 0) begin
      $error("no phase was compared");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS (%0d phases checked)", checks);
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
