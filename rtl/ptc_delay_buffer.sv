// ======================================================================
// ptc_delay_buffer.sv : ping-pong SRAM delay line with valid line
// ======================================================================

module ptc_delay_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_axi_n,
  input  logic         wr_valid,
  input  logic         wr_apply,
  input  logic [511:0] wr_data,
  input  logic [6:0]   delay,
  output logic         rd_valid,
  output logic         rd_apply,
  output logic         rd_bank,
  output logic [511:0] bank0_data,
  output logic [511:0] bank1_data
);

  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [127:0] valid_line;
  logic [127:0] apply_line;
  logic         bank0_write;
  logic         bank1_write;
  logic         bank0_enable;
  logic         bank1_enable;
  logic [5:0]   bank0_address;
  logic [5:0]   bank1_address;

  // ------------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
    end else begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // an odd delay always names the other bank
  assign read_pointer = write_pointer - delay;

  // ------------------------------------------------------------------
  // Valid line
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line[write_pointer] <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= valid_line[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    rd_bank <= read_pointer[0];
  end

  // ------------------------------------------------------------------
  // Apply marker line
  // ------------------------------------------------------------------

  // The marker of a commit's apply travels beside the valid bit of its
  // vector, so it comes out with that vector for any D. Either reset
  // drops it, together with the rest of the apply in flight.
  // A marker is cleared as it is read. A later commit that raises D
  // reads older vectors again, and their markers must not act twice.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_axi_n) begin
      apply_line <= '0;
      rd_apply   <= 1'b0;
    end else begin
      apply_line[read_pointer]  <= 1'b0;
      apply_line[write_pointer] <= wr_apply;
      rd_apply                  <= apply_line[read_pointer];
    end
  end

  // ------------------------------------------------------------------
  // Bank control
  // ------------------------------------------------------------------

  // The writing bank is enabled by valid alone. The reading bank reads
  // every cycle to keep the valid line off the macro pins.
  assign bank0_write   = ~write_pointer[0];
  assign bank1_write   = write_pointer[0];
  assign bank0_enable  = bank0_write ? wr_valid : 1'b1;
  assign bank1_enable  = bank1_write ? wr_valid : 1'b1;
  assign bank0_address = bank0_write ? write_pointer[6:1] : read_pointer[6:1];
  assign bank1_address = bank1_write ? write_pointer[6:1] : read_pointer[6:1];

  // ------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------

  ptc_sram u_sram_0 (
    .clk          (clk),
    .enable       (bank0_enable),
    .write_enable (bank0_write),
    .address      (bank0_address),
    .write_data   (wr_data[255:0]),
    .read_data    (bank0_data[255:0])
  );

  ptc_sram u_sram_1 (
    .clk          (clk),
    .enable       (bank0_enable),
    .write_enable (bank0_write),
    .address      (bank0_address),
    .write_data   (wr_data[511:256]),
    .read_data    (bank0_data[511:256])
  );

  ptc_sram u_sram_2 (
    .clk          (clk),
    .enable       (bank1_enable),
    .write_enable (bank1_write),
    .address      (bank1_address),
    .write_data   (wr_data[255:0]),
    .read_data    (bank1_data[255:0])
  );

  ptc_sram u_sram_3 (
    .clk          (clk),
    .enable       (bank1_enable),
    .write_enable (bank1_write),
    .address      (bank1_address),
    .write_data   (wr_data[511:256]),
    .read_data    (bank1_data[511:256])
  );

endmodule
