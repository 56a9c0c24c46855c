// Record capture invariants that make the clock gate check inductive.
module record_invariants (
  input logic        started,
  input logic        capturing,
  input logic        done,
  input logic        band_active,
  input logic        band_write,
  input logic [8:0]  band_address,
  input logic        adc_active,
  input logic        adc_write,
  input logic [8:0]  adc_write_address,
  input logic [10:0] adc_wait,
  input logic [9:0]  adc_word,
  input logic        adc_odd
);

  // Both streams write only inside a record, and the band capture, which starts with the ADC capture and takes
  // 512 cycles, ends no later than the ADC capture, which waits for the offset and then takes 512 or 513 words.
  logic activity_in_record;
  logic done_after_record;
  logic band_behind_adc;
  logic adc_word_in_range;
  logic adc_write_behind_word;

  assign activity_in_record = !(band_active || band_write || adc_active || adc_write) || capturing;
  assign done_after_record = !done || !(capturing || band_active || band_write || adc_active || adc_write);
  assign band_behind_adc = !band_active || adc_active && adc_word <= 10'(band_address);
  assign adc_word_in_range = !adc_active || (adc_wait == '0 || adc_word == '0) && adc_word <= {adc_odd, {9{!adc_odd}}};
  assign adc_write_behind_word = !(adc_active && adc_write)
                                 || adc_word >= 10'd1 + 10'(adc_odd) && adc_write_address == adc_word[8:0] - 9'd1 - 9'(adc_odd);

  always_comb begin
    if (started) begin
      record_in_progress: assert (activity_in_record && done_after_record);
      band_before_adc: assert (band_behind_adc && adc_word_in_range && adc_write_behind_word);
    end
  end

endmodule

bind record_capture record_invariants u_record_invariants (
  .started (u_reset_start.started),
  .*
);
