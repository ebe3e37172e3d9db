run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
bank-01-blockages,2026-12-25,hrb_bank,detailed placement failed (DPL-0033),0.000,0.000,-0.020,-,-,-,-
bank-02-side-pins,2026-12-25,hrb_bank,placement and trial global route,0.000,0.000,-,53450,-,2246.1,12396
bank-03-remap-band,2026-12-25,hrb_bank,placement and trial global route,0.000,0.000,0.007,51836,-,2255.9,12484
bank-04-north-remap,2026-12-25,hrb_bank,placement and trial global route,0.000,0.000,-0.0002,32339,-,2201.2,12033
