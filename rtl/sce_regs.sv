// AXI4-Lite register file on cfg_clk with the register side of the FREE_PUSH handshake.
module sce_regs #(
  parameter int NUM_COPIERS = 16
) (
  input  logic             clk,
  input  logic             rst,

  // AXI4-LITE SLAVE
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  // Address bits [1:0], data bits [31:28] and strobes [3:1] select nothing in any register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  // TO CORE_CLK DOMAIN
  output logic             cfg_push_request,
  output logic [27:0]      cfg_push_page,
  output logic             cfg_counters_clear,
  output logic             cfg_error_clear,
  output logic             cfg_copy_pause,
  output logic             cfg_urgent_exempt,
  output logic [3:0]       cfg_copy_interval,

  // FROM CORE_CLK DOMAIN
  input  logic             core_push_ack,
  input  logic             core_sweep_busy,
  input  logic             core_in_reset,
  input  logic [8:0]       core_free_entries,
  input  logic             core_error_valid,
  input  logic [2:0]       core_error_code,
  input  logic [27:0]      core_error_page,
  input  logic [6:0][31:0] core_counters
);

  // REGISTER MAP (word addresses)
  localparam logic [9:0] ADDRESS_ID          = 10'h000;
  localparam logic [9:0] ADDRESS_CONFIG      = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS      = 10'h002;
  localparam logic [9:0] ADDRESS_FREE_PUSH   = 10'h003;
  localparam logic [9:0] ADDRESS_CONTROL     = 10'h004;
  localparam logic [9:0] ADDRESS_ERROR       = 10'h005;
  localparam logic [9:0] ADDRESS_ERROR_PAGE  = 10'h006;
  localparam logic [9:0] ADDRESS_COUNTER_LOW = 10'h008;
  localparam logic [9:0] ADDRESS_COUNTER_END = 10'h00E;

  localparam logic [31:0] ID_VALUE = 32'h5CE0_0100;
  localparam logic [31:0] CONFIG_VALUE = {7'd0, 9'd256, 8'd16, 3'd0, 5'(NUM_COPIERS)};

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // A transfer taken in the two edges after cfg_rst_n falls, while the port already shows its ready low, must
  // not act before the synchronous reset reaches this file at the third edge. So a write applies, and a read
  // answers, no earlier than the second edge after its last transfer: each waits one cycle in a WAIT state.
  typedef enum logic [2:0] {
    WRITE_ADDRESS,
    WRITE_DATA,
    WRITE_WAIT,
    WRITE_APPLY,
    WRITE_RESPONSE
  } write_state_t;

  typedef enum logic [1:0] {
    READ_ADDRESS,
    READ_WAIT,
    READ_DATA,
    READ_RESPONSE
  } read_state_t;

  write_state_t write_state;
  read_state_t  read_state;
  logic [9:0]   write_address;
  logic [27:0]  write_data;
  logic         write_strobe;
  logic [9:0]   read_address;
  logic         push_busy;
  logic         write_allowed;
  logic         write_mapped;
  logic         read_mapped;
  logic [31:0]  read_value;

  // ADDRESS DECODE
  function automatic logic is_mapped(input logic [9:0] address);
    return (address <= ADDRESS_ERROR_PAGE) | ((address >= ADDRESS_COUNTER_LOW) & (address <= ADDRESS_COUNTER_END));
  endfunction

  assign write_mapped = is_mapped(write_address);
  assign read_mapped  = is_mapped(read_address);

  // A FREE_PUSH write is not taken while the previous push is still in its handshake.
  assign push_busy     = cfg_push_request | core_push_ack;
  assign write_allowed = (write_address != ADDRESS_FREE_PUSH) | ~push_busy;

  // WRITE CHANNEL
  // Every ready resets low and rises in the first cycle after reset, so nothing is taken while rst is high.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_state   <= WRITE_ADDRESS;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESPONSE_OKAY;
    end else begin
      case (write_state)
        WRITE_ADDRESS: begin
          if (s_axi_awready & s_axi_awvalid) begin
            s_axi_awready <= 1'b0;
            write_state   <= WRITE_DATA;
          end else begin
            s_axi_awready <= 1'b1;
          end
        end
        WRITE_DATA: begin
          if (s_axi_wready & s_axi_wvalid) begin
            s_axi_wready <= 1'b0;
            write_state  <= WRITE_WAIT;
          end else if (write_allowed) begin
            s_axi_wready <= 1'b1;
          end
        end
        WRITE_WAIT: begin
          write_state <= WRITE_APPLY;
        end
        WRITE_APPLY: begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp  <= write_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
          write_state  <= WRITE_RESPONSE;
        end
        default: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            write_state  <= WRITE_ADDRESS;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_awvalid & s_axi_awready) begin
      write_address <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_wvalid & s_axi_wready) begin
      write_data   <= s_axi_wdata[27:0];
      write_strobe <= s_axi_wstrb[0];
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_copy_pause <= 1'b0;
    end else if ((write_state == WRITE_APPLY) & (write_address == ADDRESS_CONTROL) & write_strobe) begin
      cfg_copy_pause <= write_data[1];
    end
  end

  // Urgent exempt, CONTROL[2]: with it set, the copy sequencer takes N as 0 while a host write waits for a
  // retirement.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_urgent_exempt <= 1'b0;
    end else if ((write_state == WRITE_APPLY) & (write_address == ADDRESS_CONTROL) & write_strobe) begin
      cfg_urgent_exempt <= write_data[2];
    end
  end

  // The copy interval N of CONTROL[7:4]: copy_req transfers at least 2 x (N + 1) core_clk cycles apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_copy_interval <= 4'd0;
    end else if ((write_state == WRITE_APPLY) & (write_address == ADDRESS_CONTROL) & write_strobe) begin
      cfg_copy_interval <= write_data[7:4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_counters_clear <= 1'b0;
    end else begin
      cfg_counters_clear <= (write_state == WRITE_APPLY) & (write_address == ADDRESS_CONTROL) & write_strobe & write_data[0];
    end
  end

  // ERROR CLEAR
  // Held high during reset: the core side clears its capture on the rising edge, so a reset here loses it.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_error_clear <= 1'b1;
    end else begin
      cfg_error_clear <= (write_state == WRITE_APPLY) & (write_address == ADDRESS_ERROR) & write_strobe & write_data[0];
    end
  end

  // FREE_PUSH REQUEST
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_push_request <= 1'b0;
    end else if ((write_state == WRITE_APPLY) & (write_address == ADDRESS_FREE_PUSH)) begin
      cfg_push_request <= 1'b1;
    end else if (core_push_ack) begin
      cfg_push_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((write_state == WRITE_APPLY) & (write_address == ADDRESS_FREE_PUSH)) begin
      cfg_push_page <= write_data;
    end
  end

  // READ DATA SELECT
  always_comb begin
    read_value = 32'd0;
    case (read_address)
      ADDRESS_ID: begin
        read_value = ID_VALUE;
      end
      ADDRESS_CONFIG: begin
        read_value = CONFIG_VALUE;
      end
      ADDRESS_STATUS: begin
        read_value = {15'd0, core_free_entries, 5'd0, core_in_reset, push_busy, core_sweep_busy};
      end
      ADDRESS_CONTROL: begin
        read_value = {24'd0, cfg_copy_interval, 1'b0, cfg_urgent_exempt, cfg_copy_pause, 1'b0};
      end
      ADDRESS_ERROR: begin
        read_value = {28'd0, core_error_code, core_error_valid};
      end
      ADDRESS_ERROR_PAGE: begin
        read_value = {4'd0, core_error_page};
      end
      default: begin
        if ((read_address >= ADDRESS_COUNTER_LOW) & (read_address <= ADDRESS_COUNTER_END)) begin
          read_value = core_counters[read_address[2:0]];
        end
      end
    endcase
  end

  // READ CHANNEL
  always_ff @(posedge clk) begin
    if (rst) begin
      read_state    <= READ_ADDRESS;
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= RESPONSE_OKAY;
    end else begin
      case (read_state)
        READ_ADDRESS: begin
          if (s_axi_arready & s_axi_arvalid) begin
            s_axi_arready <= 1'b0;
            read_state    <= READ_WAIT;
          end else begin
            s_axi_arready <= 1'b1;
          end
        end
        READ_WAIT: begin
          read_state <= READ_DATA;
        end
        READ_DATA: begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp  <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
          read_state   <= READ_RESPONSE;
        end
        default: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            read_state   <= READ_ADDRESS;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_arvalid & s_axi_arready) begin
      read_address <= s_axi_araddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_DATA) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
