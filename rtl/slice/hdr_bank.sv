// Header bank

module hdr_bank (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic [255:0] ram_data;
  logic         read_pending;

  // Macro
  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (ram_data)
  );

  // Mark the edge that started a read
  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
  end

  // Capture the read word at the pin edge
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= ram_data;
    end
  end

endmodule
