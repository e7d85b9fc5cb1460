module mec_ahb (
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        request,
  output logic        fabric_running,
  output logic [9:0]  payload_address,
  output logic        payload_write,
  output logic [15:0] payload_wdata,
  input  logic        acknowledge,
  input  logic        compute_running,
  input  logic        fabric_seen,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t     state;
  logic       hresetn_synced;
  logic       reset_n;
  logic       acknowledge_sync;
  logic       compute_sync;
  logic       seen_sync;
  logic       cleared;
  logic       taken;
  logic       illegal;
  logic       launch;
  logic       complete;
  logic [9:0] address;
  logic       write;

  // reset assertion passes a synchronizer, the release acts at once
  mec_sync u_hresetn_sync (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (ahb_hresetn),
    .q    (hresetn_synced)
  );

  assign reset_n = ahb_hresetn | hresetn_synced;

  always_ff @(posedge hclk) begin
    fabric_running <= reset_n;
  end

  // views of the clk side, kept through a fabric reset
  mec_sync u_acknowledge_sync (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  mec_sync u_compute_reset_sync (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (compute_running),
    .q    (compute_sync)
  );

  mec_sync u_reset_seen_sync (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (fabric_seen),
    .q    (seen_sync)
  );

  // address phase
  assign taken = ahb_hsel && ahb_htrans[1] && ahb_hready && (state == IDLE || state == ERROR_SECOND);
  assign illegal = ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00;

  always_ff @(posedge hclk) begin
    if (taken) begin
      address <= ahb_haddr[11:2];
      write <= ahb_hwrite;
    end
  end

  // four-phase handshake
  assign launch = state == WAIT && compute_sync && !request && !acknowledge_sync && cleared;
  assign complete = state == WAIT && compute_sync && request && acknowledge_sync;

  always_ff @(posedge hclk) begin
    if (launch) begin
      payload_address <= address;
      payload_write <= write;
      payload_wdata <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      state <= IDLE;
      request <= 1'b0;
      cleared <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      if (!seen_sync) begin
        cleared <= 1'b1;
      end
      case (state)
        IDLE, ERROR_SECOND: begin
          if (taken && (illegal || !compute_sync)) begin
            state <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
            ahb_hrdata <= '0;
          end else if (taken) begin
            state <= WAIT;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end
        WAIT: begin
          if (!compute_sync) begin
            request <= 1'b0;
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
            ahb_hrdata <= '0;
          end else if (complete && response_error) begin
            request <= 1'b0;
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
            ahb_hrdata <= '0;
          end else if (complete) begin
            request <= 1'b0;
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= response_data;
          end else if (launch) begin
            request <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
