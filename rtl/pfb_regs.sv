// Core register file and coefficient control

module pfb_regs
  import pfb_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Register port
  input  logic                      request_level,
  input  logic [REG_ADDR_WIDTH-1:0] address_q,
  input  logic                      write_q,
  input  logic [REG_DATA_WIDTH-1:0] wdata_q,
  output logic                      ack_level,
  output logic [REG_DATA_WIDTH-1:0] read_data,
  output logic                      core_ready,

  // Framing, start-up and output events
  input  logic                      clear_busy,
  input  logic                      aligned,
  input  logic                      boundary,
  input  logic                      framing_error,
  input  logic                      saturated,
  input  logic                      saturated_both,
  output logic                      waiting_coefficients,
  output logic [SHIFT_WIDTH-1:0]    frame_shift,

  // Coefficient banks
  output logic                      active_bank,
  output logic                      coef_read,
  output logic                      coef_write,
  output logic [6:0]                coef_word,
  output logic [REG_DATA_WIDTH-1:0] coef_wdata,
  input  logic [REG_DATA_WIDTH-1:0] coef_rdata
);

  localparam logic [REG_ADDR_WIDTH-1:0] ADDRESS_ID = 8'h00;
  localparam logic [REG_ADDR_WIDTH-1:0] ADDRESS_SWAP = 8'h01;
  localparam logic [REG_ADDR_WIDTH-1:0] ADDRESS_SHIFT = 8'h02;
  localparam logic [REG_ADDR_WIDTH-1:0] ADDRESS_STATUS = 8'h03;
  localparam logic [REG_ADDR_WIDTH-1:0] ADDRESS_FRAME_ERRORS = 8'h04;
  localparam logic [REG_ADDR_WIDTH-1:0] ADDRESS_SATURATIONS = 8'h05;
  localparam logic [REG_ADDR_WIDTH-1:0] ADDRESS_CONTROL = 8'h06;
  localparam int WINDOW_WORDS = 128;

  logic                          request_synced;
  logic                          request_seen;
  logic                          access_start;
  logic                          access_valid;
  logic                          access_issued;
  logic                          access_captured;
  logic                          access_write;
  logic [REG_ADDR_WIDTH-1:0]     access_address;
  logic [REG_DATA_WIDTH-1:0]     access_wdata;

  logic                          register_write;
  logic                          write_swap;
  logic                          write_shift;
  logic                          write_status;
  logic                          write_frame_errors;
  logic                          write_saturations;
  logic                          write_control;
  logic                          read_clears;
  logic                          read_clear_frame_errors;
  logic                          read_clear_saturations;
  logic                          clear_frame_errors;
  logic                          clear_saturations;
  logic                          coef_access;
  logic                          write_dropped;
  logic                          swap_target;
  logic                          swap_to_inactive;
  logic                          swap_accepted;
  logic                          swap_refused;
  logic                          apply;
  logic                          take_swap;
  logic                          take_shift;

  logic                          swap_pending;
  logic                          shift_pending;
  logic [SHIFT_WIDTH-1:0]        shift_request;
  logic [SHIFT_WIDTH-1:0]        active_shift;
  logic                          framing_error_seen;
  logic                          saturation_seen;
  logic                          dropped_write_seen;
  logic                          swap_refused_seen;
  logic [3:0]                    status_clear;
  logic [15:0]                   frame_errors;
  logic [1:0]                    saturation_step;
  logic [16:0]                   saturation_plus_one;
  logic [16:0]                   saturation_plus_two;
  logic [15:0]                   saturation_next_one;
  logic [15:0]                   saturation_next_two;
  logic [15:0]                   saturations;
  logic [1:0][WINDOW_WORDS-1:0]  written;
  logic [1:0]                    bank_loaded;
  logic [REG_DATA_WIDTH-1:0]     status;
  logic [REG_DATA_WIDTH-1:0]     register_value;

  logic                          access_clk;
  logic                          control_load;
  logic                          control_clk;
  logic                          written_clk;
  logic                          status_load;
  logic                          status_clk;
  logic                          frame_errors_load;
  logic                          frame_errors_clk;
  logic                          saturations_load;
  logic                          saturations_clk;
  logic                          read_data_load;
  logic                          read_data_clk;

  // Request handshake
  pfb_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_synced)
  );

  assign access_start = request_synced & ~request_seen;

  // Hold the acknowledge until the coefficient read word has reached
  // read_data, three cycles after the access.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
      access_issued <= 1'b0;
      access_captured <= 1'b0;
      ack_level <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      request_seen <= request_synced;
      access_valid <= access_start;
      access_issued <= access_valid;
      access_captured <= access_issued;
      if (!request_synced) begin
        ack_level <= 1'b0;
      end else if (access_captured) begin
        ack_level <= 1'b1;
      end
      core_ready <= 1'b1;
    end
  end

  // Take the access from the port's registers, which hold while the request is high
  pfb_clock_gate u_access_gate (
    .clk       (core_clk),
    .enable    (access_start),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= write_q;
    access_address <= address_q;
    access_wdata <= wdata_q;
  end

  // Access decode
  assign register_write = access_valid & access_write;
  assign write_swap = register_write & (access_address == ADDRESS_SWAP);
  assign write_shift = register_write & (access_address == ADDRESS_SHIFT);
  assign write_status = register_write & (access_address == ADDRESS_STATUS);
  assign write_frame_errors = register_write & (access_address == ADDRESS_FRAME_ERRORS);
  assign write_saturations = register_write & (access_address == ADDRESS_SATURATIONS);
  assign write_control = register_write & (access_address == ADDRESS_CONTROL);
  assign coef_access = access_valid & access_address[7];
  assign coef_read = coef_access & ~access_write;
  assign coef_write = coef_access & access_write & ~swap_pending;
  assign write_dropped = coef_access & access_write & swap_pending;
  assign coef_word = access_address[6:0];
  assign coef_wdata = access_wdata;

  // Swap requests name the bank that is to become active
  assign swap_target = access_wdata[0];
  assign swap_to_inactive = write_swap & (swap_target != active_bank);
  assign swap_accepted = swap_to_inactive & bank_loaded[swap_target];
  assign swap_refused = swap_to_inactive & ~bank_loaded[swap_target];

  // Apply pending requests at the boundary, or at once while not aligned
  assign apply = ~aligned | boundary;
  assign take_swap = swap_pending & apply;
  assign take_shift = shift_pending & apply;
  assign frame_shift = take_shift ? shift_request : active_shift;

  // Keep the state as a flag that resets to 0, for the same reason as the
  // history clear flag.
  logic coefficients_loaded;
  assign waiting_coefficients = ~coefficients_loaded;

  // Clock the swap and shift state only when one of its registers changes
  assign control_load = take_swap | swap_accepted | write_shift | take_shift;

  pfb_clock_gate u_control_gate (
    .clk       (core_clk),
    .enable    (control_load),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      swap_pending <= 1'b0;
      coefficients_loaded <= 1'b0;
    end else begin
      if (take_swap) begin
        active_bank <= ~active_bank;
        swap_pending <= 1'b0;
        coefficients_loaded <= 1'b1;
      end else if (swap_accepted) begin
        swap_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_request <= '0;
      shift_pending <= 1'b0;
      active_shift <= '0;
    end else begin
      if (write_shift) begin
        shift_request <= access_wdata[SHIFT_WIDTH-1:0];
      end
      if (write_shift) begin
        shift_pending <= 1'b1;
      end else if (take_shift) begin
        shift_pending <= 1'b0;
      end
      if (take_shift) begin
        active_shift <= shift_request;
      end
    end
  end

  // Loaded flags
  pfb_clock_gate u_written_gate (
    .clk       (core_clk),
    .enable    (coef_write),
    .scan_en   (scan_en),
    .gated_clk (written_clk)
  );

  always_ff @(posedge written_clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written[~active_bank][coef_word] <= 1'b1;
    end
  end

  assign bank_loaded[0] = &written[0];
  assign bank_loaded[1] = &written[1];

  // Sticky status bits, where a new event wins over a clear
  assign status_clear = write_status ? access_wdata[8:5] : 4'd0;
  assign status_load = framing_error | saturated | write_dropped | swap_refused | write_status;

  pfb_clock_gate u_status_gate (
    .clk       (core_clk),
    .enable    (status_load),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_error_seen <= 1'b0;
      saturation_seen <= 1'b0;
      dropped_write_seen <= 1'b0;
      swap_refused_seen <= 1'b0;
    end else begin
      framing_error_seen <= framing_error | (framing_error_seen & ~status_clear[0]);
      saturation_seen <= saturated | (saturation_seen & ~status_clear[1]);
      dropped_write_seen <= write_dropped | (dropped_write_seen & ~status_clear[2]);
      swap_refused_seen <= swap_refused | (swap_refused_seen & ~status_clear[3]);
    end
  end

  // CONTROL: read_clears, cleared by the core reset only, as the counters are.
  // It is clocked on every cycle and holds its value through the write select.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_clears <= 1'b0;
    end else if (write_control) begin
      read_clears <= access_wdata[0];
    end
  end

  // While read_clears is 1, a counter read clears its counter in the cycle in
  // which read_data takes the count, as a write clears it: the events of that
  // cycle count in the new value.
  assign read_clear_frame_errors = read_data_load & read_clears & (access_address == ADDRESS_FRAME_ERRORS);
  assign read_clear_saturations = read_data_load & read_clears & (access_address == ADDRESS_SATURATIONS);
  assign clear_frame_errors = write_frame_errors | read_clear_frame_errors;
  assign clear_saturations = write_saturations | read_clear_saturations;

  // Framing error counter. Its gate stays closed at 65,535, which holds the count
  // there.
  assign frame_errors_load = clear_frame_errors | (framing_error & ~(&frame_errors));

  pfb_clock_gate u_frame_errors_gate (
    .clk       (core_clk),
    .enable    (frame_errors_load),
    .scan_en   (scan_en),
    .gated_clk (frame_errors_clk)
  );

  always_ff @(posedge frame_errors_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_errors <= 16'd0;
    end else if (clear_frame_errors) begin
      frame_errors <= {15'd0, framing_error};
    end else begin
      frame_errors <= frame_errors + 16'd1;
    end
  end

  // Saturation counter: each clipped output component counts, so a channel
  // whose I and Q are both clipped counts two. A write clears it and the clips
  // of its own cycle count, as for the framing error counter; so do those of
  // a clearing read.
  assign saturation_step = {saturated_both, saturated & ~saturated_both};
  assign saturations_load = clear_saturations | saturated;

  // Form both sums from the count alone, so that the late clip flags only
  // select between them
  assign saturation_plus_one = {1'b0, saturations} + 17'd1;
  assign saturation_plus_two = {1'b0, saturations} + 17'd2;
  assign saturation_next_one = saturation_plus_one[16] ? 16'hFFFF : saturation_plus_one[15:0];
  assign saturation_next_two = saturation_plus_two[16] ? 16'hFFFF : saturation_plus_two[15:0];

  pfb_clock_gate u_saturations_gate (
    .clk       (core_clk),
    .enable    (saturations_load),
    .scan_en   (scan_en),
    .gated_clk (saturations_clk)
  );

  always_ff @(posedge saturations_clk or negedge rst_n) begin
    if (!rst_n) begin
      saturations <= 16'd0;
    end else if (clear_saturations) begin
      saturations <= {14'd0, saturation_step};
    end else if (saturated_both) begin
      saturations <= saturation_next_two;
    end else begin
      saturations <= saturation_next_one;
    end
  end

  // Read data
  assign status = {16'd0,
                   active_shift,
                   shift_pending,
                   bank_loaded,
                   swap_refused_seen,
                   dropped_write_seen,
                   saturation_seen,
                   framing_error_seen,
                   aligned,
                   waiting_coefficients,
                   clear_busy,
                   swap_pending,
                   active_bank};

  always_comb begin
    case (access_address)
      ADDRESS_ID: register_value = IDENTITY;
      ADDRESS_SWAP: register_value = {30'd0, swap_pending, active_bank};
      ADDRESS_SHIFT: register_value = {28'd0, shift_request};
      ADDRESS_STATUS: register_value = status;
      ADDRESS_FRAME_ERRORS: register_value = {16'd0, frame_errors};
      ADDRESS_SATURATIONS: register_value = {16'd0, saturations};
      ADDRESS_CONTROL: register_value = {31'd0, read_clears};
      default: register_value = '0;
    endcase
  end

  assign read_data_load = access_captured & ~access_write;

  pfb_clock_gate u_read_data_gate (
    .clk       (core_clk),
    .enable    (read_data_load),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= access_address[7] ? coef_rdata : register_value;
  end

endmodule
