// Pulse tracker of one dye
//
// T1 compares the new log-odds with the open, close and confidence thresholds and
// decides whether a pulse opens, continues or closes. T2 counts the duration and
// confidence and builds the dye's new state field. A closing pulse hands its
// stored duration and confidence to the record, and its field returns to zero.
module pcu_tracker (
  input  logic               clk_t1,
  input  logic               clk_t2,
  input  logic signed [11:0] z,
  input  logic [19:0]        pulse,
  input  logic [23:0]        thresh,
  input  logic signed [11:0] conf_level,
  output logic [31:0]        t2_field,
  output logic               t2_close,
  output logic [12:0]        t2_record_duration,
  output logic [5:0]         t2_record_confidence
);

  logic signed [11:0] th_open;
  logic signed [11:0] th_close;
  logic               open;
  logic [12:0]        duration;
  logic [5:0]         confidence;

  assign th_open = thresh[11:0];
  assign th_close = thresh[23:12];

  assign open = pulse[0];
  assign duration = pulse[13:1];
  assign confidence = pulse[19:14];

  // Threshold decisions
  logic               t1_high;
  logic               t1_opening;
  logic               t1_closing;
  logic               t1_continuing;
  logic signed [11:0] t1_z;
  logic [12:0]        t1_duration;
  logic [5:0]         t1_confidence;

  always_ff @(posedge clk_t1) begin
    t1_high <= z >= conf_level;
    t1_opening <= !open && z >= th_open;
    t1_closing <= open && z < th_close;
    t1_continuing <= open && z >= th_close;
    t1_z <= z;
    t1_duration <= duration;
    t1_confidence <= confidence;
  end

  // Duration and confidence
  logic [12:0] duration_next;
  logic [5:0]  confidence_next;

  always_comb begin
    if (t1_continuing) begin
      duration_next = (t1_duration == 13'h1FFF) ? t1_duration : t1_duration + 13'd1;
      confidence_next = (t1_confidence == 6'h3F) ? t1_confidence : t1_confidence + 6'(t1_high);
    end else if (t1_opening) begin
      duration_next = 13'd1;
      confidence_next = 6'(t1_high);
    end else begin
      duration_next = '0;
      confidence_next = '0;
    end
  end

  always_ff @(posedge clk_t2) begin
    t2_field <= {confidence_next, duration_next, t1_continuing | t1_opening, t1_z};
    t2_close <= t1_closing;
    t2_record_duration <= t1_duration;
    t2_record_confidence <= t1_confidence;
  end

endmodule
