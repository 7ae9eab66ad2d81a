// Peak detector. On the last segment of a dwell, the eight new noncoherent
// sums of each group go through a three-stage compare tree, then into a running
// best that the slot's group 0 loads and later groups replace only when greater,
// so equal sums keep the lowest lane. Beside it an adder tree sums every lane
// for the noise. After the last group the record is handed to the queue.
module acq_peak_detector
  import acq_pkg::*;
#(
  localparam int GROUP_W = $clog2(GROUPS),
  localparam int LANE_W = GROUP_W + 3,
  localparam int NOISE_SHIFT = $clog2(LANES),
  localparam int NOISE_W = NC_W + NOISE_SHIFT
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // slot control, taken at start
  input  logic                     start,
  input  logic [4:0]               slot,
  input  logic [4:0]               search,
  input  logic [1:0]               tag,
  input  logic [PHASE_W-1:0]       dwell_position,
  input  logic [1:0]               system,

  // new noncoherent sums
  input  logic                     sum_valid,
  input  logic [GROUP_W-1:0]       sum_group,
  input  logic [7:0][NC_W-1:0]     sums,

  // record
  output logic                     record_valid,
  output logic [4:0]               record_slot,
  output logic [4:0]               record_search,
  output logic [1:0]               record_tag,
  output logic [NC_W-1:0]          record_peak,
  output logic [PHASE_W-1:0]       record_phase,
  output logic [NC_W-1:0]          record_noise
);

  logic [PHASE_W-1:0] position;
  logic [1:0] code_system;

  logic pair_valid;
  logic quad_valid;
  logic group_valid;
  logic [GROUP_W-1:0] pair_group;
  logic [GROUP_W-1:0] quad_group;
  logic [GROUP_W-1:0] group_number;

  logic control_clk;
  logic pair_clk;
  logic quad_clk;
  logic group_clk;
  logic best_clk;

  logic [3:0][NC_W-1:0] pair_peak;
  logic [3:0] pair_lane;
  logic [3:0][NC_W:0] pair_total;
  logic [1:0][NC_W-1:0] quad_peak;
  logic [1:0][1:0] quad_lane;
  logic [1:0][NC_W+1:0] quad_total;
  logic [NC_W-1:0] group_peak;
  logic [2:0] group_lane;
  logic [NC_W+2:0] group_total;
  logic [LANE_W-1:0] best_lane;
  logic [NOISE_W-1:0] noise_total;

  logic [PHASE_W:0] difference;
  logic [PHASE_W-1:0] period;

  // slot control
  acq_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (start | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    record_slot <= slot;
    record_search <= search;
    record_tag <= tag;
    position <= dwell_position;
    code_system <= system;
  end

  // stage tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
      group_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      pair_valid <= sum_valid;
      quad_valid <= pair_valid;
      group_valid <= quad_valid;
      record_valid <= group_valid & (group_number == GROUP_W'(GROUPS - 1));
    end
  end

  always_ff @(posedge clk) begin
    pair_group <= sum_group;
    quad_group <= pair_group;
    group_number <= quad_group;
  end

  // Each compare takes the upper candidate only when it is strictly greater,
  // which keeps the lowest lane on equal sums.
  acq_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (sum_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (sums[2*pair+1] > sums[2*pair]) begin
        pair_peak[pair] <= sums[2*pair+1];
        pair_lane[pair] <= 1'b1;
      end else begin
        pair_peak[pair] <= sums[2*pair];
        pair_lane[pair] <= 1'b0;
      end
      pair_total[pair] <= {1'b0, sums[2*pair+1]} + {1'b0, sums[2*pair]};
    end
  end

  acq_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (pair_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    for (int quad = 0; quad < 2; quad++) begin
      if (pair_peak[2*quad+1] > pair_peak[2*quad]) begin
        quad_peak[quad] <= pair_peak[2*quad+1];
        quad_lane[quad] <= {1'b1, pair_lane[2*quad+1]};
      end else begin
        quad_peak[quad] <= pair_peak[2*quad];
        quad_lane[quad] <= {1'b0, pair_lane[2*quad]};
      end
      quad_total[quad] <= {1'b0, pair_total[2*quad+1]} + {1'b0, pair_total[2*quad]};
    end
  end

  acq_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (quad_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (quad_peak[1] > quad_peak[0]) begin
      group_peak <= quad_peak[1];
      group_lane <= {1'b1, quad_lane[1]};
    end else begin
      group_peak <= quad_peak[0];
      group_lane <= {1'b0, quad_lane[0]};
    end
    group_total <= {1'b0, quad_total[1]} + {1'b0, quad_total[0]};
  end

  // running best and noise over the slot's groups
  acq_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (group_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (group_number == '0 || group_peak > record_peak) begin
      record_peak <= group_peak;
      best_lane <= {group_number, group_lane};
    end
    noise_total <= (group_number == '0 ? '0 : noise_total) + NOISE_W'(group_total);
  end

  // code phase of the peak lane, (p0 - lane) mod period
  always_comb begin
    case (code_system)
      SYS_E1: period = PHASE_W'(PERIOD_E1);
      SYS_B1: period = PHASE_W'(PERIOD_B1);
      default: period = PHASE_W'(PERIOD_CA);
    endcase
  end

  assign difference = {1'b0, position} - (PHASE_W+1)'(best_lane);
  assign record_phase = difference[PHASE_W] ? difference[PHASE_W-1:0] + period : difference[PHASE_W-1:0];

  assign record_noise = noise_total[NOISE_W-1:NOISE_SHIFT];

endmodule
