// AXI4-Lite registers and event counters

module axil_regs (
  input  logic             clk,
  input  logic             axi_clken,
  input  logic             test_mode,
  input  logic             scan_en,
  output logic             axi_clk,
  input  logic             axi_reset,
  input  logic             west_reset,

  // AXI4-Lite slave
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]       s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]       s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  // Core side
  output logic [7:0]       slice_enable,
  input  logic [7:0]       count_request,
  input  logic [7:0]       count_line,
  input  logic [7:0]       count_drop,
  input  logic [3:0]       count_wback
);

  localparam logic [31:0] ID_VALUE = 32'h4844_5243;
  localparam logic [7:0] CTRL_RESET = 8'hff;
  localparam int EVENT_DEPTH = 5;

  // AXI domain
  logic             axi_q1;
  logic             axi_q2;
  logic             axi_any;
  logic             write_address_held;
  logic             write_data_held;
  logic             write_address_held_next;
  logic             write_data_held_next;
  logic             write_response_next;
  logic             write_busy;
  logic             write_now;
  logic [11:2]      write_address;
  logic [31:0]      write_data;
  logic [3:0]       write_strobe;
  logic             read_address_held;
  logic             read_address_held_next;
  logic             read_response_next;
  logic             read_busy;
  logic             read_now;
  logic [11:2]      read_address;
  logic [31:0]      read_word;
  logic [7:0]       ctrl;
  logic [31:0]      scratch;
  logic             clear_request;

  // Core domain
  logic             west_q1;
  logic             west_q2;
  logic [EVENT_DEPTH-2:0] flush;
  logic             clear_seen;
  logic             counter_clear;
  logic [31:0]      requests [8];
  logic [31:0]      lines [8];
  logic [31:0]      drops [8];
  logic [31:0]      wbacks [4];

  // Gate the core clock with the AXI phase
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (axi_clken),
    .test_enable (test_mode | scan_en),
    .gated_clk   (axi_clk)
  );

  // Register the AXI reset twice. The second register clears the AXI logic.
  always_ff @(posedge axi_clk) begin
    axi_q1 <= axi_reset;
    axi_q2 <= axi_q1;
  end

  assign axi_any = axi_reset | axi_q1 | axi_q2;

  // Write channel: hold the address and the data, then write once both are held. The pins are
  // captured at every edge at which their ready is high. A ready register is loaded from registers
  // only, so it falls after every edge at which it was high and rises again one cycle later if
  // nothing arrived.
  assign write_now = write_address_held & write_data_held;
  assign write_address_held_next = (write_address_held & !write_now) | (s_axi_awvalid & s_axi_awready);
  assign write_data_held_next = (write_data_held & !write_now) | (s_axi_wvalid & s_axi_wready);
  assign write_response_next = (s_axi_bvalid & !s_axi_bready) | write_now;
  assign write_busy = s_axi_bvalid | write_now;

  always_ff @(posedge axi_clk) begin
    if (axi_q2) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end
    else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      s_axi_bvalid <= write_response_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    s_axi_awready <= !axi_any && !s_axi_awready && !(write_address_held & !write_now) && !write_busy;
    s_axi_wready <= !axi_any && !s_axi_wready && !(write_data_held & !write_now) && !write_busy;
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awready) begin
      write_address <= s_axi_awaddr[11:2];
    end
    if (s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Read channel
  assign read_now = read_address_held & !s_axi_rvalid;
  assign read_address_held_next = (read_address_held & !read_now) | (s_axi_arvalid & s_axi_arready);
  assign read_response_next = (s_axi_rvalid & !s_axi_rready) | read_now;
  assign read_busy = s_axi_rvalid | read_now;

  always_ff @(posedge axi_clk) begin
    if (axi_q2) begin
      read_address_held <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end
    else begin
      read_address_held <= read_address_held_next;
      s_axi_rvalid <= read_response_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    s_axi_arready <= !axi_any && !s_axi_arready && !(read_address_held & !read_now) && !read_busy;
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arready) begin
      read_address <= s_axi_araddr[11:2];
    end
  end

  // Control registers
  always_ff @(posedge axi_clk) begin
    if (axi_q2) begin
      ctrl <= CTRL_RESET;
      scratch <= 32'd0;
      clear_request <= 1'b0;
    end
    else begin
      clear_request <= 1'b0;
      if (write_now) begin
        case (write_address[11:2])
          10'h001: begin
            if (write_strobe[0]) begin
              ctrl <= write_data[7:0];
            end
          end
          10'h003: begin
            clear_request <= write_strobe[0] & write_data[0];
          end
          10'h004: begin
            for (int b = 0; b < 4; b++) begin
              if (write_strobe[b]) begin
                scratch[8*b+:8] <= write_data[8*b+:8];
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Read multiplexer. The counters are core registers read on the AXI edge.
  always_comb begin
    read_word = 32'd0;
    if (read_address[11:8] == 4'h1) begin
      case (read_address[3:2])
        2'd0: read_word = requests[read_address[6:4]];
        2'd1: read_word = lines[read_address[6:4]];
        2'd2: read_word = drops[read_address[6:4]];
        default: read_word = 32'd0;
      endcase
      if (read_address[7]) begin
        read_word = 32'd0;
      end
    end
    else if (read_address[11:4] == 8'h20) begin
      read_word = wbacks[read_address[3:2]];
    end
    else if (read_address[11:5] == 7'h00) begin
      case (read_address[4:2])
        3'd0: read_word = ID_VALUE;
        3'd1: read_word = {24'd0, ctrl};
        3'd2: read_word = {31'd0, west_q2};
        3'd4: read_word = scratch;
        default: read_word = 32'd0;
      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_now) begin
      s_axi_rdata <= read_word;
    end
  end

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // Register the core reset twice. The second register marks the core as in reset.
  always_ff @(posedge clk) begin
    west_q1 <= west_reset;
    west_q2 <= west_q1;
  end

  // Hold the counters at zero until the event pipelines have emptied
  always_ff @(posedge clk) begin
    flush <= {flush[EVENT_DEPTH-3:0], west_q2};
  end

  // Turn a CLEAR write into one core cycle. The clear is loaded into one register, a cycle
  // ahead, because it fans out to every counter bit.
  always_ff @(posedge clk) begin
    clear_seen <= clear_request;
    counter_clear <= west_q1 | west_q2 | (flush != '0) | (clear_request & !clear_seen);
  end

  // Event counters

  for (genvar i = 0; i < 8; i++) begin : g_slice_counter
    event_counter u_requests (
      .clk         (clk),
      .clear       (counter_clear),
      .event_pulse (count_request[i]),
      .count       (requests[i])
    );

    event_counter u_lines (
      .clk         (clk),
      .clear       (counter_clear),
      .event_pulse (count_line[i]),
      .count       (lines[i])
    );

    event_counter u_drops (
      .clk         (clk),
      .clear       (counter_clear),
      .event_pulse (count_drop[i]),
      .count       (drops[i])
    );
  end

  for (genvar j = 0; j < 4; j++) begin : g_port_counter
    event_counter u_wbacks (
      .clk         (clk),
      .clear       (counter_clear),
      .event_pulse (count_wback[j]),
      .count       (wbacks[j])
    );
  end

  // Pass CTRL to the core. A core reset loads CTRL itself while the AXI domain is out of reset, so
  // that a disabled slice stays disabled across it, and CTRL's reset value while both are in reset.
  // The last value is held while the AXI domain alone is in reset.
  always_ff @(posedge clk) begin
    if (!axi_any) begin
      slice_enable <= ctrl;
    end
    else if (west_q2) begin
      slice_enable <= CTRL_RESET;
    end
  end

endmodule
