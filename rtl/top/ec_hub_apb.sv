// APB side of the register handshake

module ec_hub_apb (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic        apb_psel,
  // The access starts in the setup phase and pready is registered, so
  // penable carries nothing that psel does not.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  output logic        access_toggle,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        answer_toggle,
  input  logic        answer_error,
  input  logic [31:0] answer_data,
  input  logic        registers_alive,
  input  logic        interrupt
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE,
    RESET
  } state_t;

  state_t state;

  logic answer_seen;
  logic alive_seen;
  logic access_start;

  // Synchronize the answer, the alive flag and the interrupt
  ec_sync_bit u_sync_answer (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (answer_toggle),
    .q     (answer_seen)
  );

  // Reset to alive, so that an access right after an APB reset alone is
  // forwarded. The register side answers it with an error if it is in reset.
  ec_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_sync_alive (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (registers_alive),
    .q     (alive_seen)
  );

  ec_sync_bit u_sync_irq (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (interrupt),
    .q     (apb_irq)
  );

  // Start an access once the previous answer has been seen
  assign access_start = state == IDLE && apb_psel && alive_seen && answer_seen == access_toggle;

  // Hold the request for the register side
  // The request has no reset, so that an APB reset never changes it while
  // the register side may be capturing it. It changes only with the toggle,
  // and never in reset, which holds the state at RESET.
  always_ff @(posedge pclk) begin
    if (access_start) begin
      access_write <= apb_pwrite;
      access_address <= apb_paddr;
      access_wdata <= apb_pwdata;
    end
  end

  // Forward one access at a time
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESET;
      access_toggle <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      case (state)
        RESET: begin
          state <= IDLE;
        end
        IDLE: begin
          if (apb_psel && !alive_seen) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= 32'd0;
            state <= DONE;
          end else if (access_start) begin
            access_toggle <= !access_toggle;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (answer_seen == access_toggle) begin
            apb_pready <= 1'b1;
            apb_pslverr <= answer_error;
            apb_prdata <= answer_data;
            state <= DONE;
          end else if (!alive_seen) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= 32'd0;
            state <= DONE;
          end
        end
        DONE: begin
          apb_pready <= 1'b0;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
