// Writable counters on release 1.1's netlist

module tfu_eco_delta (
  input  wire         clear_request_n,
  input  wire         clear_seen_n,
  input  wire         core_reset_n,
  input  wire         axi_reset_n,

  input  wire         address_held_n,
  input  wire         data_held_n,
  input  wire         awready_n,
  input  wire         wready_n,
  input  wire [9:0]   held_address_n,
  input  wire [31:0]  held_data_n,
  input  wire [3:0]   held_strobe_n,
  input  wire         axi_aresetn,
  input  wire         axi_awvalid,
  input  wire         axi_wvalid,
  input  wire [9:0]   axi_awaddr_word,
  input  wire [3:0]   axi_wstrb,
  input  wire [9:0]   axi_araddr_word,

  input  wire [191:0] count_n,
  input  wire [5:0]   event_pending_n,
  input  wire [2:0]   border_pending_n,
  input  wire [2:0]   flag_pending_n,
  input  wire [191:0] count_next,
  input  wire [11:0]  gate_enable,
  input  wire [31:0]  rdata_next,
  input  wire         bresp_next,
  input  wire         request_next,

  output wire         clear_only,
  output wire [191:0] count_next_eco,
  output wire [11:0]  gate_enable_eco,
  output wire [31:0]  rdata_next_eco,
  output wire         bresp_next_eco,
  output wire         request_next_eco
);

  localparam [4:0] CLEAR_WORD = 5'h13;
  localparam [4:0] FIRST_COUNTER_WORD = 5'h0c;

  // Split the request by its held word
  // The request register carries loads as well as COUNTER_CLEAR, so the
  // release 1.1 clear logic is fed only with requests for the clear word.
  wire       clear_request = ~clear_request_n;
  wire [4:0] request_word = ~held_address_n[4:0];
  wire       request_edge = clear_request & clear_seen_n;
  wire       request_second = clear_request & ~clear_seen_n;

  assign clear_only = clear_request & (request_word == CLEAR_WORD);

  // Load each counter, and drop its event on the edge after the load
  // A byte that the write leaves out takes the count that a read would see,
  // which is the old next value where the old gate would open and the
  // register where it would not. A load excludes a clear, so the old gate
  // opens on the pending event (and the low byte's carry for the high
  // bytes), which is taken here from the registers: the old gate enable and
  // next value arrive late, and each passes only one gate to the register.
  wire [5:0] load;
  wire [5:0] drop;
  wire [2:0] amount [0:5];

  assign amount[0] = 3'd1;
  assign amount[1] = 3'd1;
  assign amount[2] = ~border_pending_n;
  assign amount[3] = ~flag_pending_n;
  assign amount[4] = 3'd1;
  assign amount[5] = 3'd1;

  // Invert each counter bit once, beside its register
  wire [191:0] count;

  genvar c, i;
  generate
    for (i = 0; i < 192; i = i + 1) begin : count_bit
      INVx1_ASAP7_75t_L inverter (.A(count_n[i]), .Y(count[i]));
    end

    for (c = 0; c < 6; c = c + 1) begin : counter
      wire [7:0] low = count[32*c+7:32*c];
      wire [8:0] low_sum = {1'b0, low} + {6'd0, amount[c]};
      wire       low_step = ~event_pending_n[c];
      wire       high_step = low_step & low_sum[8];
      wire       keep_enable = ~drop[c];

      assign load[c] = request_edge & core_reset_n & (request_word == FIRST_COUNTER_WORD + c);
      assign drop[c] = request_second & core_reset_n & (request_word == FIRST_COUNTER_WORD + c);

      OA21x2_ASAP7_75t_L low_enable (.A1(gate_enable[2*c]), .A2(load[c]), .B(keep_enable), .Y(gate_enable_eco[2*c]));
      OA21x2_ASAP7_75t_L high_enable (.A1(gate_enable[2*c+1]), .A2(load[c]), .B(keep_enable), .Y(gate_enable_eco[2*c+1]));

      for (i = 0; i < 32; i = i + 1) begin : bit_value
        wire step = (i < 8) ? low_step : high_step;
        wire write = load[c] & ~held_strobe_n[i/8];
        wire hold = load[c] & held_strobe_n[i/8] & ~step;
        wire next = ~(write | hold);
        wire value = count[32*c+i];
        wire data = ~held_data_n[i];

        AO222x2_ASAP7_75t_L select (.A1(write), .A2(data), .B1(hold), .B2(value), .C1(next), .C2(count_next[32*c+i]),
                                    .Y(count_next_eco[32*c+i]));
      end
    end
  endgenerate

  // Read the register, without the event, on the edge after a load
  reg [31:0] held_count;

  always @(*) begin
    case (request_word)
      5'h0c:   held_count = count[31:0];
      5'h0d:   held_count = count[63:32];
      5'h0e:   held_count = count[95:64];
      5'h0f:   held_count = count[127:96];
      5'h10:   held_count = count[159:128];
      5'h11:   held_count = count[191:160];
      default: held_count = 32'd0;
    endcase
  end

  wire counter_request = (request_word >= 5'h0c) & (request_word <= 5'h11);
  wire read_hit = request_second & counter_request & axi_reset_n &
                  (axi_araddr_word == {5'd0, request_word});

  wire read_miss = ~read_hit;

  genvar b;
  generate
    for (b = 0; b < 32; b = b + 1) begin : read_bit
      AO22x1_ASAP7_75t_L select (.A1(read_hit), .A2(held_count[b]), .B1(read_miss), .B2(rdata_next[b]), .Y(rdata_next_eco[b]));
    end
  endgenerate

  // Accept a counter write and raise a request for it
  wire       address_held = ~address_held_n;
  wire       data_held = ~data_held_n;
  wire       have_address = address_held | (axi_awvalid & ~awready_n);
  wire       have_data = data_held | (axi_wvalid & ~wready_n);
  wire       write_enable = have_address & have_data & axi_aresetn;
  wire [9:0] write_word = address_held ? ~held_address_n : axi_awaddr_word;
  wire [3:0] write_strobe = data_held ? ~held_strobe_n : axi_wstrb;
  wire       counter_word = (write_word >= 10'h00c) & (write_word <= 10'h011);

  assign bresp_next_eco = bresp_next & ~counter_word;
  assign request_next_eco = request_next | (axi_reset_n & write_enable & counter_word & (write_strobe != 4'd0));

endmodule
