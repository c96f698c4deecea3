library (sample_block) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.20;
  cell (sample_block) {
    area : 100.0;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.003;
    }
    pin (rst_n) {
      direction : input;
      capacitance : 0.002;
    }
    pin (d) {
      direction : input;
      capacitance : 0.002;
    }
    pin (q) {
      direction : output;
    }
  }
}
