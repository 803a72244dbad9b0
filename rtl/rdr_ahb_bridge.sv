// AHB-Lite register bridge
module rdr_ahb_bridge (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // Register handshake
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic        core_irq
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT_ACK,
    ERROR_FIRST
  } state_t;

  state_t state;
  logic   accept;
  logic   bad_format;
  logic   ack_sync;

  // Synchronise the acknowledge
  rdr_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_ack_sync (
    .clk  (hclk),
    .rst_n(rst_n),
    .d    (reg_ack),
    .q    (ack_sync)
  );

  // Synchronise the interrupt
  rdr_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_irq_sync (
    .clk  (hclk),
    .rst_n(rst_n),
    .d    (core_irq),
    .q    (irq)
  );

  // Decode the address phase
  assign accept = hsel & htrans[1] & hready;
  assign bad_format = (hsize != 3'd2) | (haddr[1:0] != 2'd0);

  // Run the transfer
  // A request is raised only while the synchronised acknowledge is low and is
  // dropped once the core family is seen in reset, so the registers never
  // take one request twice. The bridge needs up to four hclk cycles (80 ns)
  // to see a core reset and drop the request, and the core release takes
  // seven core edges (59 ns), so rst_core_n must last at least three core
  // cycles. A bridge reset clears the request at once and the registers drop
  // the acknowledge within six core cycles (51 ns). The bridge runs from the
  // first hclk edge after hresetn rises and can raise the next request at the
  // second, while the acknowledge synchroniser still holds its reset value,
  // so hresetn must last at least 51 ns. The specified 32 core and 8 hclk
  // cycles cover both.
  // hreadyout is high in reset, as the AMBA AHB protocol asks, so that a
  // transfer that the fabric takes at the first edge after the release
  // starts here in IDLE.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      reg_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            hreadyout <= 1'b0;
            if (bad_format || !core_rst_n) begin
              hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else begin
              hresp <= 1'b0;
              state <= REQUEST;
            end
          end else begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end

        REQUEST: begin
          if (!core_rst_n) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (!ack_sync) begin
            reg_req <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (!core_rst_n) begin
            reg_req <= 1'b0;
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (ack_sync) begin
            reg_req <= 1'b0;
            hrdata <= reg_rdata;
            if (reg_error) begin
              hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else begin
              hreadyout <= 1'b1;
              state <= IDLE;
            end
          end
        end

        ERROR_FIRST: begin
          hreadyout <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the access for the registers
  // These flops have no reset, because an access that the registers have
  // already started must finish with its own address and data after a
  // bridge reset.
  always_ff @(posedge hclk) begin
    if (state == IDLE && accept) begin
      reg_addr <= haddr;
      reg_write <= hwrite;
    end
    if (state == REQUEST) begin
      reg_wdata <= hwdata;
    end
  end

endmodule
