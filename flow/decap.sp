Decap cell capacitance at the typical corner
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice

* Each cell alone on a 1.2 V supply with a small AC signal
Vdd8 vdd8 0 DC 1.2 AC 1
X8 vdd8 0 sg13g2_decap_8
Vdd4 vdd4 0 DC 1.2 AC 1
X4 vdd4 0 sg13g2_decap_4

.control
ac lin 1 1e6 1e6
let c8 = -imag(i(Vdd8))/(2*pi*1e6)
let c4 = -imag(i(Vdd4))/(2*pi*1e6)
print c8 c4
.endc
.end
