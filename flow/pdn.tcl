add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps over the cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# a derivative with its PHY pins on the west edge keeps the first pair out of the port strip (PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset [expr {[info exists ::env(PDN_M5_OFFSET)] ? $::env(PDN_M5_OFFSET) : 0.3}]
# the offset puts a strap pair in the top rows, which the grid above the banks does not reach
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.857
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 \
    -offset [expr {[info exists ::env(PDN_M7_OFFSET)] ? $::env(PDN_M7_OFFSET) : 1.0}]

# mesh under the bumps
# M8 is limited to 2 um, and straps that wide need 1 um of spacing.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock via arrays above M6 break the cut spacing rules, so the arrays are spread
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps over the SRAMs to their M4 pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MACROS) -halo 2
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
