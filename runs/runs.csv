level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
pmem_bank,1,synth,-27.1,-750.6,,,,1447.6,8756,first synthesis: 3048 registers and 4 SRAMs; slack by ideal clocks and fan-out wires (the layout estimate gives +4 ps)
pmem_bank,1,place,89.7,0.0,-7.2,0.0999,,1820.9,9931,floorplan 76.896 x 112.05 um at 53.7%; no setup repair at placement
pmem_bank,2,place,51.2,0.0,-11.3,0.0999,,1810.8,9682,setup repair after legal placement trades slack for area and threshold; SLVT 2.9%
pmem,1,synth,-109.4,-889.1,,,,3025.0,18621,first synthesis: 18613 cells beside 8 bank instances; 5819 registers; the bank read through its placed view
pmem,1,place,-389.9,-1282.5,-7.4,,,4430.5,28137,17 failing ends: port registers in the band; drain control at the west end; scan chain ends far from their ports
pmem,2,place,-125.0,-6303.4,-4.5,,,4967.1,30549,strip regions kept the port buffers out of the strips; repair ran without the cell bars
pmem,3,place,74.0,0.0,-5.4,0.0875,,4533.5,28578,port buffers with registers and gates in lane regions; core reset in the middle of the band; SLVT 3.1%
pmem,4,place,44.5,0.0,-5.1,0.0820,,4527.7,28511,new RTL (5848 registers); the SRAM view is read at the top so that the SRAM derate names a cell; SLVT 2.6%
pmem_bank,2,groute,40.5,0.0,,0,,1810.8,9682,trial global route of the placed database outside the flow (no clock tree); M3 27% and M4 24% used
pmem,4,groute,45.0,0.0,,40,,4527.7,28511,trial global route of the placed database outside the flow (no clock tree); 40 tracks over on 40 edges at most 1 each; M4 13% and M7 14% used
