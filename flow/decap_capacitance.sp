Capacitance of the decap cells between VDD and VSS at the typical corner
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice
.temp 25

* each cell on its own 1.2 V supply with a unit AC source; the capacitance is the reactive current over 2 pi f
vdd4 supply4 0 dc 1.2 ac 1
xdecap4 supply4 0 sg13g2_decap_4
vdd8 supply8 0 dc 1.2 ac 1
xdecap8 supply8 0 sg13g2_decap_8

.control
ac lin 1 1meg 1meg
let decap_4_fF = -imag(i(vdd4)) / (2 * pi * frequency) * 1e15
let decap_8_fF = -imag(i(vdd8)) / (2 * pi * frequency) * 1e15
print decap_8_fF decap_4_fF
.endc
.end
