library (slc_other_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1v";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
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
  type ("d") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("slc_other") {
    area : 116.64;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("100.0"); }
        rise_transition(scalar) { values("20.0"); }
        cell_fall(scalar) { values("100.0"); }
        fall_transition(scalar) { values("20.0"); }
      }
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0;
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0;
    }
    bus("d") {
      bus_type : d;
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("30.0"); }
        fall_constraint(scalar) { values("30.0"); }
      }
    }
  }
}
