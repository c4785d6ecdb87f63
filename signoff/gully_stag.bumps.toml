# generated: make signoff-bumps copies the bump feed points that the flow's flow/bumps.tcl wrote for the published block
[power.sources]
VDD = [["M9", 17.219, 12.540], ["M9", 17.219, 20.040], ["M9", 17.219, 27.540], ["M9", 7.219, 12.540], ["M9", 7.219, 20.040], ["M9", 7.219, 27.540], ["M9", 117.219, 12.540], ["M9", 117.219, 20.040], ["M9", 117.219, 27.540], ["M9", 107.219, 12.540], ["M9", 107.219, 20.040], ["M9", 107.219, 27.540], ["M9", 67.219, 62.540], ["M9", 67.219, 70.040], ["M9", 67.219, 77.540], ["M9", 57.219, 62.540], ["M9", 57.219, 70.040], ["M9", 57.219, 77.540], ["M9", 17.219, 112.540], ["M9", 17.219, 120.040], ["M9", 17.219, 127.540], ["M9", 7.219, 112.540], ["M9", 7.219, 120.040], ["M9", 7.219, 127.540], ["M9", 117.219, 112.540], ["M9", 117.219, 120.040], ["M9", 117.219, 127.540], ["M9", 107.219, 112.540], ["M9", 107.219, 120.040], ["M9", 107.219, 127.540], ["M9", 67.219, 162.540], ["M9", 67.219, 170.040], ["M9", 67.219, 177.540], ["M9", 57.219, 162.540], ["M9", 57.219, 170.040], ["M9", 57.219, 177.540]]
VSS = [["M9", 72.219, 12.540], ["M9", 72.219, 20.040], ["M9", 72.219, 27.540], ["M9", 62.219, 12.540], ["M9", 62.219, 20.040], ["M9", 62.219, 27.540], ["M9", 22.219, 62.540], ["M9", 22.219, 70.040], ["M9", 22.219, 77.540], ["M9", 12.219, 62.540], ["M9", 12.219, 70.040], ["M9", 12.219, 77.540], ["M9", 122.219, 62.540], ["M9", 122.219, 70.040], ["M9", 122.219, 77.540], ["M9", 112.219, 62.540], ["M9", 112.219, 70.040], ["M9", 112.219, 77.540], ["M9", 72.219, 112.540], ["M9", 72.219, 120.040], ["M9", 72.219, 127.540], ["M9", 62.219, 112.540], ["M9", 62.219, 120.040], ["M9", 62.219, 127.540], ["M9", 22.219, 162.540], ["M9", 22.219, 170.040], ["M9", 22.219, 177.540], ["M9", 12.219, 162.540], ["M9", 12.219, 170.040], ["M9", 12.219, 177.540], ["M9", 122.219, 162.540], ["M9", 122.219, 170.040], ["M9", 122.219, 177.540], ["M9", 112.219, 162.540], ["M9", 112.219, 170.040], ["M9", 112.219, 177.540]]
