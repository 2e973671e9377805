// AHB-Lite register slave and the crossings between hclk and clk.
module iqc_ahb
  import iqc_pkg::*;
(
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 hsel,
  input  logic [7:0]           haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic [31:0]          hwdata,
  input  logic                 hready,
  output logic [31:0]          hrdata,
  output logic                 hreadyout,
  output logic                 hresp,

  input  logic                 clk,
  input  logic                 reset,
  output logic                 ctrl_enable,
  output logic                 ctrl_freeze,
  output logic [STEP_BITS-1:0] ctrl_step,
  output logic                 host_start,
  output logic                 host_write,
  output logic [5:0]           host_bin,
  output logic [31:0]          host_data,
  input  logic                 host_done,
  input  logic [31:0]          host_read_data
);

  localparam logic [5:0] ADDRESS_CTRL = 6'h00;
  localparam logic [5:0] ADDRESS_STATUS = 6'h01;
  localparam logic [5:0] ADDRESS_WCMD = 6'h02;
  localparam logic [5:0] ADDRESS_WDATA = 6'h03;
  localparam logic [5:0] ADDRESS_WREAD = 6'h04;

  localparam int CONTROL_BITS = STEP_BITS + 2;

  logic fabric_reset;

  // Address and data phase
  logic       take;
  logic       bad_format;
  logic       weight_busy_ahead;
  logic       weight_refused;
  logic       refuse;
  logic       access_valid;
  logic       access_write;         // no reset, behind access_valid
  logic [5:0] access_address;       // no reset, behind access_valid
  logic       error_first;
  logic       error_second;
  logic       write_ctrl;
  logic       write_wcmd;
  logic       write_wdata;
  logic [31:0] read_word;

  // Registers
  logic [CONTROL_BITS-1:0] control_word;   // {step, freeze, enable}
  logic [5:0]  wcmd_bin;
  logic        wcmd_write;
  logic [31:0] wdata;
  logic [31:0] wread;
  logic        compute_in_reset;
  logic        compute_ready;

  // Control word crossing
  logic                    control_wanted;
  logic                    control_request;
  logic                    control_acknowledge_sync;
  logic                    control_start;
  logic [CONTROL_BITS-1:0] control_send;   // no reset
  logic                    control_request_sync;
  logic                    control_acknowledge;
  logic                    control_capture;

  // Weight command crossing
  logic        weight_request;
  logic        weight_acknowledge_sync;
  logic        weight_busy;
  logic [1:0]  weight_reset_guard;
  logic        weight_load;
  logic [5:0]  weight_send_bin;            // no reset
  logic        weight_send_write;          // no reset
  logic [31:0] weight_send_data;           // no reset
  logic        weight_request_sync;
  logic        weight_capture;
  logic        weight_active;
  logic        weight_withdrawn;
  logic        weight_acknowledge;
  logic [31:0] weight_read_hold;           // no reset, behind the acknowledge

  assign fabric_reset = !hresetn;

  // ADDRESS PHASE
  assign take = hsel & hready & htrans[1];
  assign bad_format = (hsize != 3'd2) | (haddr[1:0] != 2'd0);

  // A WCMD write still in its data phase counts as busy, so that a second
  // WCMD right behind it is refused.
  assign weight_busy_ahead = weight_busy | (access_valid & access_write & (access_address == ADDRESS_WCMD));
  assign weight_refused = hwrite & (haddr[7:2] == ADDRESS_WCMD) & (weight_busy_ahead | !compute_ready);
  assign refuse = bad_format | weight_refused;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      access_valid <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      access_valid <= take & !refuse;
      error_first <= take & refuse;
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    if (take) begin
      access_write <= hwrite;
      access_address <= haddr[7:2];
    end
  end

  // DATA PHASE
  assign hreadyout = !error_first;
  assign hresp = error_first | error_second;

  assign write_ctrl = access_valid & access_write & (access_address == ADDRESS_CTRL);
  assign write_wcmd = access_valid & access_write & (access_address == ADDRESS_WCMD);
  assign write_wdata = access_valid & access_write & (access_address == ADDRESS_WDATA);

  always_comb begin
    case (access_address)
      ADDRESS_CTRL:   read_word = {20'd0, control_word[CONTROL_BITS-1:2], 6'd0, control_word[1:0]};
      ADDRESS_STATUS: read_word = {29'd0, weight_busy, control_wanted | control_request, compute_ready};
      ADDRESS_WCMD:   read_word = {23'd0, wcmd_write, 2'd0, wcmd_bin};
      ADDRESS_WDATA:  read_word = wdata;
      ADDRESS_WREAD:  read_word = wread;
      default:        read_word = 32'd0;
    endcase
  end

  assign hrdata = (access_valid & !access_write) ? read_word : 32'd0;

  // REGISTERS
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      control_word <= '0;
      wcmd_bin <= '0;
      wcmd_write <= 1'b0;
      wdata <= '0;
    end else begin
      if (write_ctrl) begin
        control_word <= {hwdata[8 +: STEP_BITS], hwdata[1:0]};
      end
      if (write_wcmd) begin
        wcmd_bin <= hwdata[5:0];
        wcmd_write <= hwdata[8];
      end
      if (write_wdata) begin
        wdata <= hwdata;
      end
    end
  end

  // Only a read that has not seen a fabric reset since it started loads
  // WREAD, because the reset clears the request.
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      wread <= '0;
    end else if (weight_request & weight_acknowledge_sync & !weight_send_write) begin
      wread <= weight_read_hold;
    end
  end

  // COMPUTE READY
  iqc_sync u_ready_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .async_in (reset),
    .sync_out (compute_in_reset)
  );

  assign compute_ready = !compute_in_reset;

  // CONTROL WORD, FABRIC SIDE
  // The word is sent again after every CTRL write, after hresetn and after
  // every compute reset, which clears the compute copy. A new send waits for
  // the acknowledge of the last one to fall, so the send register never
  // changes while the compute side may capture it.
  assign control_start = control_wanted & compute_ready & !control_request & !control_acknowledge_sync;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      control_wanted <= 1'b1;
      control_request <= 1'b0;
    end else begin
      if (write_ctrl | !compute_ready) begin
        control_wanted <= 1'b1;
      end else if (control_start) begin
        control_wanted <= 1'b0;
      end
      if (control_start) begin
        control_request <= 1'b1;
      end else if (control_acknowledge_sync) begin
        control_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (control_start & !fabric_reset) begin
      control_send <= control_word;
    end
  end

  // The acknowledge synchronizers are never reset, so that after hresetn the
  // fabric still sees an acknowledge from before the reset and waits for it.
  // A request that hresetn cut short is seen and answered on the compute side
  // within about four clk cycles, before the fabric can start a new send two
  // hclk cycles later. This holds while clk runs at least twice as fast as hclk.
  iqc_sync u_control_acknowledge_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .async_in (control_acknowledge),
    .sync_out (control_acknowledge_sync)
  );

  // CONTROL WORD, COMPUTE SIDE
  iqc_sync u_control_request_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (control_request),
    .sync_out (control_request_sync)
  );

  assign control_capture = control_request_sync & !control_acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      control_acknowledge <= 1'b0;
    end else begin
      control_acknowledge <= control_request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_enable <= 1'b0;
      ctrl_freeze <= 1'b0;
      ctrl_step <= '0;
    end else if (control_capture) begin
      ctrl_enable <= control_send[0];
      ctrl_freeze <= control_send[1];
      ctrl_step <= control_send[CONTROL_BITS-1:2];
    end
  end

  // WEIGHT COMMAND, FABRIC SIDE
  assign weight_busy = weight_request | weight_acknowledge_sync | (weight_reset_guard != 2'd0);

  // An acknowledge raised just before the compute side saw hresetn drop the
  // request is still in its synchronizer when the first transfers after
  // hresetn arrive, and would end a new request. Refusing WCMD for three hclk
  // cycles after hresetn lets it pass first.
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      weight_reset_guard <= 2'd3;
    end else if (weight_reset_guard != 2'd0) begin
      weight_reset_guard <= weight_reset_guard - 2'd1;
    end
  end
  assign weight_load = write_wcmd & !fabric_reset;

  // The send registers have no reset, so hresetn can only drop the request
  // and never changes what the compute side copies.
  always_ff @(posedge hclk) begin
    if (weight_load) begin
      weight_send_bin <= hwdata[5:0];
      weight_send_write <= hwdata[8];
      weight_send_data <= wdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      weight_request <= 1'b0;
    end else if (weight_load) begin
      weight_request <= 1'b1;
    end else if (weight_acknowledge_sync) begin
      weight_request <= 1'b0;
    end
  end

  iqc_sync u_weight_acknowledge_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .async_in (weight_acknowledge),
    .sync_out (weight_acknowledge_sync)
  );

  // WEIGHT COMMAND, COMPUTE SIDE
  iqc_sync u_weight_request_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (weight_request),
    .sync_out (weight_request_sync)
  );

  assign weight_capture = weight_request_sync & !weight_active & !weight_acknowledge;

  always_ff @(posedge clk) begin
    if (weight_capture) begin
      host_bin <= weight_send_bin;
      host_write <= weight_send_write;
      host_data <= weight_send_data;
    end
  end

  // A request that falls before host_done was dropped by hresetn. The
  // command still completes, but it is not acknowledged, because the fabric
  // may already have raised a new request that this acknowledge would end.
  always_ff @(posedge clk) begin
    if (reset) begin
      host_start <= 1'b0;
      weight_active <= 1'b0;
      weight_withdrawn <= 1'b0;
      weight_acknowledge <= 1'b0;
    end else begin
      host_start <= weight_capture;
      if (weight_capture) begin
        weight_active <= 1'b1;
      end else if (host_done) begin
        weight_active <= 1'b0;
      end
      if (weight_capture) begin
        weight_withdrawn <= 1'b0;
      end else if (weight_active & !weight_request_sync) begin
        weight_withdrawn <= 1'b1;
      end
      if (weight_active & host_done) begin
        weight_acknowledge <= weight_request_sync & !weight_withdrawn;
      end else if (!weight_request_sync) begin
        weight_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (weight_active & host_done) begin
      weight_read_hold <= host_read_data;
    end
  end

endmodule
