# seven-layer stack: the kit's technology LEF without M8, M9, the layers above them and their vias, made by kit/setup.tcl
[platform]
lef = [
  "build/kit/asap7_tech_m7.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched into 16 chains after global placement; the RTL leaves scan_in unread and ties scan_out low"

[[allow]]
what = "constant_output"
names = [
  "evt_data[4]", "evt_data[5]", "evt_data[6]", "evt_data[7]", "evt_data[16]", "evt_data[17]", "evt_data[18]", "evt_data[19]",
  "evt_data[20]", "evt_data[21]", "evt_data[22]", "evt_data[23]", "evt_data[24]", "evt_data[25]", "evt_data[26]", "evt_data[27]",
  "evt_data[28]", "evt_data[29]", "evt_data[30]", "evt_data[31]", "evt_data[64]", "evt_data[65]", "evt_data[66]", "evt_data[67]",
  "evt_data[68]", "evt_data[69]", "evt_data[70]", "evt_data[71]", "evt_data[72]", "evt_data[73]", "evt_data[74]", "evt_data[75]",
  "evt_data[76]", "evt_data[77]", "evt_data[78]", "evt_data[79]", "evt_data[80]", "evt_data[81]", "evt_data[82]", "evt_data[83]",
  "evt_data[84]", "evt_data[85]", "evt_data[86]", "evt_data[87]", "evt_data[88]", "evt_data[89]", "evt_data[90]", "evt_data[91]",
  "evt_data[92]", "evt_data[93]", "evt_data[94]", "evt_data[95]", "evt_data[96]", "evt_data[97]", "evt_data[98]", "evt_data[99]",
  "evt_data[100]", "evt_data[101]", "evt_data[102]", "evt_data[103]", "evt_data[104]", "evt_data[105]", "evt_data[106]", "evt_data[107]",
  "evt_data[108]", "evt_data[109]", "evt_data[110]", "evt_data[111]", "evt_data[112]", "evt_data[113]", "evt_data[114]", "evt_data[115]",
  "evt_data[116]", "evt_data[117]", "evt_data[118]", "evt_data[119]", "evt_data[120]", "evt_data[121]", "evt_data[122]", "evt_data[123]",
  "evt_data[124]", "evt_data[125]", "evt_data[126]", "evt_data[127]",
]
reason = "bits of the event word that the interface defines as 0 in every event type"

# release 1.1: power in the workload run at TT, memories' array power included
[[goal]]
figure = "power_mw"
max = 50.0
