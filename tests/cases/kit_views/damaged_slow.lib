/* The second row of the inverter's cell_rise table lacks its last value. */
library (damaged_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  leakage_power_unit : "1pW";
  lu_table_template (delay_3x3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.02, 0.2, 1.0");
    index_2 ("0.001, 0.02, 0.1");
  }
  cell (sg13g2_inv_1) {
    area : 5.4432;
    cell_leakage_power : 300;
    pin (A) {
      direction : "input";
      capacitance : 0.0027;
    }
    pin (Y) {
      direction : "output";
      function : "!(A)";
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        timing_type : combinational;
        cell_rise (delay_3x3) {
          values ( \
            "0.03, 0.12, 0.45", \
            "0.06, 0.16", \
            "0.15, 0.35, 0.70" \
          );
        }
        cell_fall (delay_3x3) {
          values ( \
            "0.03, 0.11, 0.40", \
            "0.06, 0.15, 0.46", \
            "0.16, 0.33, 0.64" \
          );
        }
      }
    }
  }
}
