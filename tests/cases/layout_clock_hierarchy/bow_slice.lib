library (bow_slice_SS) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  capacitive_load_unit (1, ff) ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1nW" ;
  nom_process : 1.0 ;
  nom_voltage : 0.63 ;
  nom_temperature : 100.0 ;
  cell (bow_slice) {
    area : 200.0 ;
    interface_timing : true ;
    pin (clk_core) {
      direction : input ;
      clock : true ;
      capacitance : 2.0 ;
    }
    pin (clk_slc) {
      direction : input ;
      clock : true ;
      capacitance : 2.0 ;
    }
  }
}
