// APB4 slave that hands each access to the clk domain by request and acknowledge.
module mce_apb (
  input  logic        pclk,
  input  logic        presetn,

  // APB4
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic        pready,
  output logic [31:0] prdata,
  output logic        pslverr,

  // request to the clk domain
  output logic        req,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        ack,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  logic selected;      // psel of the previous cycle
  logic ack_seen;
  logic start;

  // ACKNOWLEDGE SYNCHRONIZER
  mce_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (ack),
    .q     (ack_seen)
  );

  // SELECT REGISTER
  // A transfer starts on psel alone, seen one cycle late. The cycle after
  // pready still shows the finished transfer, but ack_seen is high until at
  // least the cycle after that, so it cannot start again. The response comes
  // several cycles after the setup phase, so penable adds nothing.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      selected <= 1'b0;
    end else begin
      selected <= psel;
    end
  end

  assign start = selected & ~req & ~ack_seen;

  // REQUEST
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (ack_seen) begin
      req <= 1'b0;
    end
  end

  // Held from the start until the next start, so the clk domain may sample
  // them at any time while req is high. No reset, so an APB reset never
  // disturbs a word that the other side is still capturing.
  always_ff @(posedge pclk) begin
    if (start) begin
      req_addr <= paddr;
      req_write <= pwrite;
      req_wdata <= pwdata;
      req_strb <= pstrb;
    end
  end

  // RESPONSE
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pready <= 1'b0;
      prdata <= '0;
      pslverr <= 1'b0;
    end else if (req && ack_seen) begin
      pready <= 1'b1;
      prdata <= rsp_rdata;
      pslverr <= rsp_error;
    end else begin
      pready <= 1'b0;
    end
  end

  // pprot and penable carry nothing that this slave uses
  logic unused_inputs;
  assign unused_inputs = ^{pprot, penable};

endmodule
