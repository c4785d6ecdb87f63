# generated: make signoff-bumps copies the bump feed points that the flow's flow/bumps.tcl wrote for the published block
[power.sources]
VDD = [["M9", 17.165, 12.540], ["M9", 17.165, 20.040], ["M9", 17.165, 27.540], ["M9", 7.165, 12.540], ["M9", 7.165, 20.040], ["M9", 7.165, 27.540], ["M9", 117.165, 12.540], ["M9", 117.165, 20.040], ["M9", 117.165, 27.540], ["M9", 107.165, 12.540], ["M9", 107.165, 20.040], ["M9", 107.165, 27.540], ["M9", 67.165, 62.540], ["M9", 67.165, 70.040], ["M9", 67.165, 77.540], ["M9", 57.165, 62.540], ["M9", 57.165, 70.040], ["M9", 57.165, 77.540], ["M9", 17.165, 112.540], ["M9", 17.165, 120.040], ["M9", 17.165, 127.540], ["M9", 7.165, 112.540], ["M9", 7.165, 120.040], ["M9", 7.165, 127.540], ["M9", 117.165, 112.540], ["M9", 117.165, 120.040], ["M9", 117.165, 127.540], ["M9", 107.165, 112.540], ["M9", 107.165, 120.040], ["M9", 107.165, 127.540], ["M9", 67.165, 162.540], ["M9", 67.165, 170.040], ["M9", 67.165, 177.540], ["M9", 57.165, 162.540], ["M9", 57.165, 170.040], ["M9", 57.165, 177.540]]
VSS = [["M9", 72.165, 12.540], ["M9", 72.165, 20.040], ["M9", 72.165, 27.540], ["M9", 62.165, 12.540], ["M9", 62.165, 20.040], ["M9", 62.165, 27.540], ["M9", 22.165, 62.540], ["M9", 22.165, 70.040], ["M9", 22.165, 77.540], ["M9", 12.165, 62.540], ["M9", 12.165, 70.040], ["M9", 12.165, 77.540], ["M9", 122.165, 62.540], ["M9", 122.165, 70.040], ["M9", 122.165, 77.540], ["M9", 112.165, 62.540], ["M9", 112.165, 70.040], ["M9", 112.165, 77.540], ["M9", 72.165, 112.540], ["M9", 72.165, 120.040], ["M9", 72.165, 127.540], ["M9", 62.165, 112.540], ["M9", 62.165, 120.040], ["M9", 62.165, 127.540], ["M9", 22.165, 162.540], ["M9", 22.165, 170.040], ["M9", 22.165, 177.540], ["M9", 12.165, 162.540], ["M9", 12.165, 170.040], ["M9", 12.165, 177.540], ["M9", 122.165, 162.540], ["M9", 122.165, 170.040], ["M9", 122.165, 177.540], ["M9", 112.165, 162.540], ["M9", 112.165, 170.040], ["M9", 112.165, 177.540]]
