/* Bad timing model: the clock pin clk allows a 97.46474 ps transition, as the functional models of release 1.0 did */
library (handoff_model_clock_97ps) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,fF);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  lu_table_template (constraint_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("10, 100");
    index_2 ("10, 100");
  }
  cell (delta_prefetcher) {
    area : 28367.0;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 10.6;
      max_transition : 97.46474;
    }
    pin("cfg_clk") {
      direction : input;
      clock : true;
      capacitance : 13.1;
      max_transition : 60.00000;
    }
    pin("trn_valid") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (constraint_template) {
          values ("10, 10", "10, 10");
        }
        fall_constraint (constraint_template) {
          values ("10, 10", "10, 10");
        }
      }
    }
  }
}
