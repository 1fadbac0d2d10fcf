fconfigure stdout -buffersize 1000000
namespace eval ::so {}
set ::so::net "VDD"
set ::so::volts "0.7"
set ::so::watts [list "_081371_" "1.5991856727737286e-08" "place18096" "7.751745911832586e-09" "u_adaptation.u_delay_lines.g_line\[0\].u_delay_line.u_macro" "0.008534587427973746" "u_tile_0" "0.0325573085688268" "u_tile_1" "0.0325573085688268" "u_tile_2" "0.0325573085688268" "u_tile_3" "0.0325573085688268" "u_tile_4" "0.0325573085688268" "u_tile_5" "0.0325573085688268" "u_tile_6" "0.0325573085688268" "u_tile_7" "0.0325573085688268"]
analyze_power_grid -net $::so::net -voltage_file VDD.voltage.csv
