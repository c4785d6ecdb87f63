# generated: make signoff-compact-bumps copies the bump feed points that the flow's flow/bumps.tcl wrote for the compact block
[power.sources]
VDD = [["M9", 17.500, 5.000], ["M9", 17.500, 12.500], ["M9", 17.500, 20.000], ["M9", 7.500, 5.000], ["M9", 7.500, 12.500], ["M9", 7.500, 20.000], ["M9", 117.500, 5.000], ["M9", 117.500, 12.500], ["M9", 117.500, 20.000], ["M9", 107.500, 5.000], ["M9", 107.500, 12.500], ["M9", 107.500, 20.000], ["M9", 67.500, 55.000], ["M9", 67.500, 62.500], ["M9", 67.500, 70.000], ["M9", 57.500, 55.000], ["M9", 57.500, 62.500], ["M9", 57.500, 70.000], ["M9", 17.500, 105.000], ["M9", 17.500, 112.500], ["M9", 17.500, 120.000], ["M9", 7.500, 105.000], ["M9", 7.500, 112.500], ["M9", 7.500, 120.000], ["M9", 117.500, 105.000], ["M9", 117.500, 112.500], ["M9", 117.500, 120.000], ["M9", 107.500, 105.000], ["M9", 107.500, 112.500], ["M9", 107.500, 120.000], ["M9", 67.500, 155.000], ["M9", 67.500, 162.500], ["M9", 67.500, 170.000], ["M9", 57.500, 155.000], ["M9", 57.500, 162.500], ["M9", 57.500, 170.000]]
VSS = [["M9", 62.500, 5.000], ["M9", 62.500, 12.500], ["M9", 62.500, 20.000], ["M9", 52.500, 5.000], ["M9", 52.500, 12.500], ["M9", 52.500, 20.000], ["M9", 12.500, 55.000], ["M9", 12.500, 62.500], ["M9", 12.500, 70.000], ["M9", 2.500, 55.000], ["M9", 2.500, 62.500], ["M9", 2.500, 70.000], ["M9", 112.500, 55.000], ["M9", 112.500, 62.500], ["M9", 112.500, 70.000], ["M9", 102.500, 55.000], ["M9", 102.500, 62.500], ["M9", 102.500, 70.000], ["M9", 62.500, 105.000], ["M9", 62.500, 112.500], ["M9", 62.500, 120.000], ["M9", 52.500, 105.000], ["M9", 52.500, 112.500], ["M9", 52.500, 120.000], ["M9", 12.500, 155.000], ["M9", 12.500, 162.500], ["M9", 12.500, 170.000], ["M9", 2.500, 155.000], ["M9", 2.500, 162.500], ["M9", 2.500, 170.000], ["M9", 112.500, 155.000], ["M9", 112.500, 162.500], ["M9", 112.500, 170.000], ["M9", 102.500, 155.000], ["M9", 102.500, 162.500], ["M9", 102.500, 170.000]]
