// Input register and framing

module pfb_input
  import pfb_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,

  // Down-converter stream
  input  logic                        ddc_valid,
  input  logic                        ddc_first,
  input  logic [4:0]                  ddc_input,
  input  logic [SAMPLE_WIDTH-1:0]     ddc_i,
  input  logic [SAMPLE_WIDTH-1:0]     ddc_q,

  // Start-up state and the shift of a frame starting now
  input  logic                        clear_busy,
  input  logic                        waiting_coefficients,
  input  logic [SHIFT_WIDTH-1:0]      frame_shift,

  // Framing state
  output logic                        aligned,
  output logic                        boundary,
  output logic                        framing_error,

  // Read request
  output logic                        read_valid,
  output logic [7:0]                  read_bank,
  output logic [5:0]                  read_index,
  output logic [2*SAMPLE_WIDTH-1:0]   read_sample,
  output logic [4:0]                  tag_input,
  output logic [SHIFT_WIDTH-1:0]      tag_shift
);

  logic                    sample_valid;
  logic                    sample_first;
  logic [4:0]              sample_input;
  logic [SAMPLE_WIDTH-1:0] sample_i;
  logic [SAMPLE_WIDTH-1:0] sample_q;
  logic [5:0]              index;
  logic                    rehunt;
  logic                    offered;
  logic                    at_start;
  logic                    at_end;
  logic                    missing_first;
  logic                    misplaced_first;
  logic                    accept;
  logic                    frame_start;
  logic                    hunt_again;

  // Input register
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= ddc_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    sample_first <= ddc_first;
    sample_input <= ddc_input;
    sample_i <= ddc_i;
    sample_q <= ddc_q;
  end

  // Framing rules
  assign offered = sample_valid & ~clear_busy & ~waiting_coefficients;
  assign at_start = (index == 6'd0);
  assign at_end = (index == 6'd63);
  assign missing_first = offered & aligned & at_start & ~sample_first;
  assign misplaced_first = offered & aligned & ~at_start & sample_first;
  assign accept = offered & (sample_first | (aligned & ~at_start));
  assign frame_start = accept & at_start;
  assign boundary = frame_start & (sample_input == 5'd0);
  assign framing_error = missing_first | misplaced_first;

  // Hunt after a missing first sample, or after a frame with a misplaced one
  assign hunt_again = missing_first | (accept & at_end & (rehunt | misplaced_first));

  // Framing state
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      rehunt <= 1'b0;
      index <= 6'd0;
    end else begin
      if (hunt_again) begin
        aligned <= 1'b0;
      end else if (frame_start) begin
        aligned <= 1'b1;
      end
      if (frame_start) begin
        rehunt <= 1'b0;
      end else if (misplaced_first) begin
        rehunt <= 1'b1;
      end
      if (accept) begin
        index <= index + 6'd1;
      end
    end
  end

  // Read request
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bank <= 8'd0;
    end else begin
      read_valid <= accept;
      read_bank <= {7'd0, accept} << index[2:0];
    end
  end

  always_ff @(posedge core_clk) begin
    read_index <= index;
    read_sample <= {sample_i, sample_q};
  end

  // Frame tags
  always_ff @(posedge core_clk) begin
    if (frame_start) begin
      tag_input <= sample_input;
      tag_shift <= frame_shift;
    end
  end

endmodule
