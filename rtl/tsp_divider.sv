module tsp_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [21:0] dividend,
  input  logic [18:0] divisor,
  output logic        busy,
  output logic        second_half,
  output logic        last,
  output logic [13:0] quotient
);

  // The dividend enters scaled by 1024. Its bits 21:6 start as the partial remainder,
  // and bits 5:0 followed by ten zeros are shifted in one per step.
  logic [3:0] step;
  logic [18:0] remainder;
  logic [15:0] shift;
  logic [18:0] divisor_held;
  logic [19:0] trial;
  logic [19:0] difference;
  logic fits;

  assign trial = {remainder, shift[15]};
  // the partial remainder stays below the divisor, so the trial difference fits in
  // 20 bits with its sign in bit 19
  assign difference = trial - {1'b0, divisor_held};
  assign fits = !difference[19];
  assign last = busy && step == 4'd15;
  assign second_half = step[3];
  assign quotient = {shift[12:0], fits};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= load || (busy && !last);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= 19'(dividend[21:6]);
      shift <= {dividend[5:0], 10'd0};
      divisor_held <= divisor;
      step <= 4'd0;
    end else begin
      remainder <= fits ? difference[18:0] : trial[18:0];
      shift <= {shift[14:0], fits};
      step <= step + 4'd1;
    end
  end

endmodule
