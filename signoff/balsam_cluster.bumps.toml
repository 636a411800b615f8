# Written by scripts/bump_sources.py from balsam_cluster.def: bumps every 50 um
# for each rail, 16 um pads, 3 feed points on each M9 strap under a pad.
# An edge row of VDD bumps at y = 513.760 um, 5.4 um inside the mesh.
# An edge row of VSS bumps at y = 12.760 um, 5.4 um inside the mesh.
[power]
sources.VDD = [["M9", 23.560, 19.667], ["M9", 23.560, 25.000], ["M9", 23.560, 30.333], ["M9", 77.560, 19.667], ["M9", 77.560, 25.000], ["M9", 77.560, 30.333], ["M9", 131.560, 19.667], ["M9", 131.560, 25.000], ["M9", 131.560, 30.333], ["M9", 120.760, 19.667], ["M9", 120.760, 25.000], ["M9", 120.760, 30.333], ["M9", 174.760, 19.667], ["M9", 174.760, 25.000], ["M9", 174.760, 30.333], ["M9", 228.760, 19.667], ["M9", 228.760, 25.000], ["M9", 228.760, 30.333], ["M9", 217.960, 19.667], ["M9", 217.960, 25.000], ["M9", 217.960, 30.333], ["M9", 282.760, 19.667], ["M9", 282.760, 25.000], ["M9", 282.760, 30.333], ["M9", 271.960, 19.667], ["M9", 271.960, 25.000], ["M9", 271.960, 30.333], ["M9", 325.960, 19.667], ["M9", 325.960, 25.000], ["M9", 325.960, 30.333], ["M9", 379.960, 19.667], ["M9", 379.960, 25.000], ["M9", 379.960, 30.333], ["M9", 369.160, 19.667], ["M9", 369.160, 25.000], ["M9", 369.160, 30.333], ["M9", 423.160, 19.667], ["M9", 423.160, 25.000], ["M9", 423.160, 30.333], ["M9", 477.160, 19.667], ["M9", 477.160, 25.000], ["M9", 477.160, 30.333], ["M9", 531.160, 19.667], ["M9", 531.160, 25.000], ["M9", 531.160, 30.333], ["M9", 520.360, 19.667], ["M9", 520.360, 25.000], ["M9", 520.360, 30.333], ["M9", 574.360, 19.667], ["M9", 574.360, 25.000], ["M9", 574.360, 30.333], ["M9", 23.560, 69.667], ["M9", 23.560, 75.000], ["M9", 23.560, 80.333], ["M9", 77.560, 69.667], ["M9", 77.560, 75.000], ["M9", 77.560, 80.333], ["M9", 131.560, 69.667], ["M9", 131.560, 75.000], ["M9", 131.560, 80.333], ["M9", 120.760, 69.667], ["M9", 120.760, 75.000], ["M9", 120.760, 80.333], ["M9", 174.760, 69.667], ["M9", 174.760, 75.000], ["M9", 174.760, 80.333], ["M9", 228.760, 69.667], ["M9", 228.760, 75.000], ["M9", 228.760, 80.333], ["M9", 217.960, 69.667], ["M9", 217.960, 75.000], ["M9", 217.960, 80.333], ["M9", 282.760, 69.667], ["M9", 282.760, 75.000], ["M9", 282.760, 80.333], ["M9", 271.960, 69.667], ["M9", 271.960, 75.000], ["M9", 271.960, 80.333], ["M9", 325.960, 69.667], ["M9", 325.960, 75.000], ["M9", 325.960, 80.333], ["M9", 379.960, 69.667], ["M9", 379.960, 75.000], ["M9", 379.960, 80.333], ["M9", 369.160, 69.667], ["M9", 369.160, 75.000], ["M9", 369.160, 80.333], ["M9", 423.160, 69.667], ["M9", 423.160, 75.000], ["M9", 423.160, 80.333], ["M9", 477.160, 69.667], ["M9", 477.160, 75.000], ["M9", 477.160, 80.333], ["M9", 531.160, 69.667], ["M9", 531.160, 75.000], ["M9", 531.160, 80.333], ["M9", 520.360, 69.667], ["M9", 520.360, 75.000], ["M9", 520.360, 80.333], ["M9", 574.360, 69.667], ["M9", 574.360, 75.000], ["M9", 574.360, 80.333], ["M9", 23.560, 119.667], ["M9", 23.560, 125.000], ["M9", 23.560, 130.333], ["M9", 77.560, 119.667], ["M9", 77.560, 125.000], ["M9", 77.560, 130.333], ["M9", 131.560, 119.667], ["M9", 131.560, 125.000], ["M9", 131.560, 130.333], ["M9", 120.760, 119.667], ["M9", 120.760, 125.000], ["M9", 120.760, 130.333], ["M9", 174.760, 119.667], ["M9", 174.760, 125.000], ["M9", 174.760, 130.333], ["M9", 228.760, 119.667], ["M9", 228.760, 125.000], ["M9", 228.760, 130.333], ["M9", 217.960, 119.667], ["M9", 217.960, 125.000], ["M9", 217.960, 130.333], ["M9", 282.760, 119.667], ["M9", 282.760, 125.000], ["M9", 282.760, 130.333], ["M9", 271.960, 119.667], ["M9", 271.960, 125.000], ["M9", 271.960, 130.333], ["M9", 325.960, 119.667], ["M9", 325.960, 125.000], ["M9", 325.960, 130.333], ["M9", 379.960, 119.667], ["M9", 379.960, 125.000], ["M9", 379.960, 130.333], ["M9", 369.160, 119.667], ["M9", 369.160, 125.000], ["M9", 369.160, 130.333], ["M9", 423.160, 119.667], ["M9", 423.160, 125.000], ["M9", 423.160, 130.333], ["M9", 477.160, 119.667], ["M9", 477.160, 125.000], ["M9", 477.160, 130.333], ["M9", 531.160, 119.667], ["M9", 531.160, 125.000], ["M9", 531.160, 130.333], ["M9", 520.360, 119.667], ["M9", 520.360, 125.000], ["M9", 520.360, 130.333], ["M9", 574.360, 119.667], ["M9", 574.360, 125.000], ["M9", 574.360, 130.333], ["M9", 23.560, 169.667], ["M9", 23.560, 175.000], ["M9", 23.560, 180.333], ["M9", 77.560, 169.667], ["M9", 77.560, 175.000], ["M9", 77.560, 180.333], ["M9", 131.560, 169.667], ["M9", 131.560, 175.000], ["M9", 131.560, 180.333], ["M9", 120.760, 169.667], ["M9", 120.760, 175.000], ["M9", 120.760, 180.333], ["M9", 174.760, 169.667], ["M9", 174.760, 175.000], ["M9", 174.760, 180.333], ["M9", 228.760, 169.667], ["M9", 228.760, 175.000], ["M9", 228.760, 180.333], ["M9", 217.960, 169.667], ["M9", 217.960, 175.000], ["M9", 217.960, 180.333], ["M9", 282.760, 169.667], ["M9", 282.760, 175.000], ["M9", 282.760, 180.333], ["M9", 271.960, 169.667], ["M9", 271.960, 175.000], ["M9", 271.960, 180.333], ["M9", 325.960, 169.667], ["M9", 325.960, 175.000], ["M9", 325.960, 180.333], ["M9", 379.960, 169.667], ["M9", 379.960, 175.000], ["M9", 379.960, 180.333], ["M9", 369.160, 169.667], ["M9", 369.160, 175.000], ["M9", 369.160, 180.333], ["M9", 423.160, 169.667], ["M9", 423.160, 175.000], ["M9", 423.160, 180.333], ["M9", 477.160, 169.667], ["M9", 477.160, 175.000], ["M9", 477.160, 180.333], ["M9", 531.160, 169.667], ["M9", 531.160, 175.000], ["M9", 531.160, 180.333], ["M9", 520.360, 169.667], ["M9", 520.360, 175.000], ["M9", 520.360, 180.333], ["M9", 574.360, 169.667], ["M9", 574.360, 175.000], ["M9", 574.360, 180.333], ["M9", 23.560, 219.667], ["M9", 23.560, 225.000], ["M9", 23.560, 230.333], ["M9", 77.560, 219.667], ["M9", 77.560, 225.000], ["M9", 77.560, 230.333], ["M9", 131.560, 219.667], ["M9", 131.560, 225.000], ["M9", 131.560, 230.333], ["M9", 120.760, 219.667], ["M9", 120.760, 225.000], ["M9", 120.760, 230.333], ["M9", 174.760, 219.667], ["M9", 174.760, 225.000], ["M9", 174.760, 230.333], ["M9", 228.760, 219.667], ["M9", 228.760, 225.000], ["M9", 228.760, 230.333], ["M9", 217.960, 219.667], ["M9", 217.960, 225.000], ["M9", 217.960, 230.333], ["M9", 282.760, 219.667], ["M9", 282.760, 225.000], ["M9", 282.760, 230.333], ["M9", 271.960, 219.667], ["M9", 271.960, 225.000], ["M9", 271.960, 230.333], ["M9", 325.960, 219.667], ["M9", 325.960, 225.000], ["M9", 325.960, 230.333], ["M9", 379.960, 219.667], ["M9", 379.960, 225.000], ["M9", 379.960, 230.333], ["M9", 369.160, 219.667], ["M9", 369.160, 225.000], ["M9", 369.160, 230.333], ["M9", 423.160, 219.667], ["M9", 423.160, 225.000], ["M9", 423.160, 230.333], ["M9", 477.160, 219.667], ["M9", 477.160, 225.000], ["M9", 477.160, 230.333], ["M9", 531.160, 219.667], ["M9", 531.160, 225.000], ["M9", 531.160, 230.333], ["M9", 520.360, 219.667], ["M9", 520.360, 225.000], ["M9", 520.360, 230.333], ["M9", 574.360, 219.667], ["M9", 574.360, 225.000], ["M9", 574.360, 230.333], ["M9", 23.560, 269.667], ["M9", 23.560, 275.000], ["M9", 23.560, 280.333], ["M9", 77.560, 269.667], ["M9", 77.560, 275.000], ["M9", 77.560, 280.333], ["M9", 131.560, 269.667], ["M9", 131.560, 275.000], ["M9", 131.560, 280.333], ["M9", 120.760, 269.667], ["M9", 120.760, 275.000], ["M9", 120.760, 280.333], ["M9", 174.760, 269.667], ["M9", 174.760, 275.000], ["M9", 174.760, 280.333], ["M9", 228.760, 269.667], ["M9", 228.760, 275.000], ["M9", 228.760, 280.333], ["M9", 217.960, 269.667], ["M9", 217.960, 275.000], ["M9", 217.960, 280.333], ["M9", 282.760, 269.667], ["M9", 282.760, 275.000], ["M9", 282.760, 280.333], ["M9", 271.960, 269.667], ["M9", 271.960, 275.000], ["M9", 271.960, 280.333], ["M9", 325.960, 269.667], ["M9", 325.960, 275.000], ["M9", 325.960, 280.333], ["M9", 379.960, 269.667], ["M9", 379.960, 275.000], ["M9", 379.960, 280.333], ["M9", 369.160, 269.667], ["M9", 369.160, 275.000], ["M9", 369.160, 280.333], ["M9", 423.160, 269.667], ["M9", 423.160, 275.000], ["M9", 423.160, 280.333], ["M9", 477.160, 269.667], ["M9", 477.160, 275.000], ["M9", 477.160, 280.333], ["M9", 531.160, 269.667], ["M9", 531.160, 275.000], ["M9", 531.160, 280.333], ["M9", 520.360, 269.667], ["M9", 520.360, 275.000], ["M9", 520.360, 280.333], ["M9", 574.360, 269.667], ["M9", 574.360, 275.000], ["M9", 574.360, 280.333], ["M9", 23.560, 319.667], ["M9", 23.560, 325.000], ["M9", 23.560, 330.333], ["M9", 77.560, 319.667], ["M9", 77.560, 325.000], ["M9", 77.560, 330.333], ["M9", 131.560, 319.667], ["M9", 131.560, 325.000], ["M9", 131.560, 330.333], ["M9", 120.760, 319.667], ["M9", 120.760, 325.000], ["M9", 120.760, 330.333], ["M9", 174.760, 319.667], ["M9", 174.760, 325.000], ["M9", 174.760, 330.333], ["M9", 228.760, 319.667], ["M9", 228.760, 325.000], ["M9", 228.760, 330.333], ["M9", 217.960, 319.667], ["M9", 217.960, 325.000], ["M9", 217.960, 330.333], ["M9", 282.760, 319.667], ["M9", 282.760, 325.000], ["M9", 282.760, 330.333], ["M9", 271.960, 319.667], ["M9", 271.960, 325.000], ["M9", 271.960, 330.333], ["M9", 325.960, 319.667], ["M9", 325.960, 325.000], ["M9", 325.960, 330.333], ["M9", 379.960, 319.667], ["M9", 379.960, 325.000], ["M9", 379.960, 330.333], ["M9", 369.160, 319.667], ["M9", 369.160, 325.000], ["M9", 369.160, 330.333], ["M9", 423.160, 319.667], ["M9", 423.160, 325.000], ["M9", 423.160, 330.333], ["M9", 477.160, 319.667], ["M9", 477.160, 325.000], ["M9", 477.160, 330.333], ["M9", 531.160, 319.667], ["M9", 531.160, 325.000], ["M9", 531.160, 330.333], ["M9", 520.360, 319.667], ["M9", 520.360, 325.000], ["M9", 520.360, 330.333], ["M9", 574.360, 319.667], ["M9", 574.360, 325.000], ["M9", 574.360, 330.333], ["M9", 23.560, 369.667], ["M9", 23.560, 375.000], ["M9", 23.560, 380.333], ["M9", 77.560, 369.667], ["M9", 77.560, 375.000], ["M9", 77.560, 380.333], ["M9", 131.560, 369.667], ["M9", 131.560, 375.000], ["M9", 131.560, 380.333], ["M9", 120.760, 369.667], ["M9", 120.760, 375.000], ["M9", 120.760, 380.333], ["M9", 174.760, 369.667], ["M9", 174.760, 375.000], ["M9", 174.760, 380.333], ["M9", 228.760, 369.667], ["M9", 228.760, 375.000], ["M9", 228.760, 380.333], ["M9", 217.960, 369.667], ["M9", 217.960, 375.000], ["M9", 217.960, 380.333], ["M9", 282.760, 369.667], ["M9", 282.760, 375.000], ["M9", 282.760, 380.333], ["M9", 271.960, 369.667], ["M9", 271.960, 375.000], ["M9", 271.960, 380.333], ["M9", 325.960, 369.667], ["M9", 325.960, 375.000], ["M9", 325.960, 380.333], ["M9", 379.960, 369.667], ["M9", 379.960, 375.000], ["M9", 379.960, 380.333], ["M9", 369.160, 369.667], ["M9", 369.160, 375.000], ["M9", 369.160, 380.333], ["M9", 423.160, 369.667], ["M9", 423.160, 375.000], ["M9", 423.160, 380.333], ["M9", 477.160, 369.667], ["M9", 477.160, 375.000], ["M9", 477.160, 380.333], ["M9", 531.160, 369.667], ["M9", 531.160, 375.000], ["M9", 531.160, 380.333], ["M9", 520.360, 369.667], ["M9", 520.360, 375.000], ["M9", 520.360, 380.333], ["M9", 574.360, 369.667], ["M9", 574.360, 375.000], ["M9", 574.360, 380.333], ["M9", 23.560, 419.667], ["M9", 23.560, 425.000], ["M9", 23.560, 430.333], ["M9", 77.560, 419.667], ["M9", 77.560, 425.000], ["M9", 77.560, 430.333], ["M9", 131.560, 419.667], ["M9", 131.560, 425.000], ["M9", 131.560, 430.333], ["M9", 120.760, 419.667], ["M9", 120.760, 425.000], ["M9", 120.760, 430.333], ["M9", 174.760, 419.667], ["M9", 174.760, 425.000], ["M9", 174.760, 430.333], ["M9", 228.760, 419.667], ["M9", 228.760, 425.000], ["M9", 228.760, 430.333], ["M9", 217.960, 419.667], ["M9", 217.960, 425.000], ["M9", 217.960, 430.333], ["M9", 282.760, 419.667], ["M9", 282.760, 425.000], ["M9", 282.760, 430.333], ["M9", 271.960, 419.667], ["M9", 271.960, 425.000], ["M9", 271.960, 430.333], ["M9", 325.960, 419.667], ["M9", 325.960, 425.000], ["M9", 325.960, 430.333], ["M9", 379.960, 419.667], ["M9", 379.960, 425.000], ["M9", 379.960, 430.333], ["M9", 369.160, 419.667], ["M9", 369.160, 425.000], ["M9", 369.160, 430.333], ["M9", 423.160, 419.667], ["M9", 423.160, 425.000], ["M9", 423.160, 430.333], ["M9", 477.160, 419.667], ["M9", 477.160, 425.000], ["M9", 477.160, 430.333], ["M9", 531.160, 419.667], ["M9", 531.160, 425.000], ["M9", 531.160, 430.333], ["M9", 520.360, 419.667], ["M9", 520.360, 425.000], ["M9", 520.360, 430.333], ["M9", 574.360, 419.667], ["M9", 574.360, 425.000], ["M9", 574.360, 430.333], ["M9", 23.560, 469.667], ["M9", 23.560, 475.000], ["M9", 23.560, 480.333], ["M9", 77.560, 469.667], ["M9", 77.560, 475.000], ["M9", 77.560, 480.333], ["M9", 131.560, 469.667], ["M9", 131.560, 475.000], ["M9", 131.560, 480.333], ["M9", 120.760, 469.667], ["M9", 120.760, 475.000], ["M9", 120.760, 480.333], ["M9", 174.760, 469.667], ["M9", 174.760, 475.000], ["M9", 174.760, 480.333], ["M9", 228.760, 469.667], ["M9", 228.760, 475.000], ["M9", 228.760, 480.333], ["M9", 217.960, 469.667], ["M9", 217.960, 475.000], ["M9", 217.960, 480.333], ["M9", 282.760, 469.667], ["M9", 282.760, 475.000], ["M9", 282.760, 480.333], ["M9", 271.960, 469.667], ["M9", 271.960, 475.000], ["M9", 271.960, 480.333], ["M9", 325.960, 469.667], ["M9", 325.960, 475.000], ["M9", 325.960, 480.333], ["M9", 379.960, 469.667], ["M9", 379.960, 475.000], ["M9", 379.960, 480.333], ["M9", 369.160, 469.667], ["M9", 369.160, 475.000], ["M9", 369.160, 480.333], ["M9", 423.160, 469.667], ["M9", 423.160, 475.000], ["M9", 423.160, 480.333], ["M9", 477.160, 469.667], ["M9", 477.160, 475.000], ["M9", 477.160, 480.333], ["M9", 531.160, 469.667], ["M9", 531.160, 475.000], ["M9", 531.160, 480.333], ["M9", 520.360, 469.667], ["M9", 520.360, 475.000], ["M9", 520.360, 480.333], ["M9", 574.360, 469.667], ["M9", 574.360, 475.000], ["M9", 574.360, 480.333], ["M9", 23.560, 508.427], ["M9", 23.560, 513.760], ["M9", 23.560, 519.093], ["M9", 77.560, 508.427], ["M9", 77.560, 513.760], ["M9", 77.560, 519.093], ["M9", 131.560, 508.427], ["M9", 131.560, 513.760], ["M9", 131.560, 519.093], ["M9", 120.760, 508.427], ["M9", 120.760, 513.760], ["M9", 120.760, 519.093], ["M9", 174.760, 508.427], ["M9", 174.760, 513.760], ["M9", 174.760, 519.093], ["M9", 228.760, 508.427], ["M9", 228.760, 513.760], ["M9", 228.760, 519.093], ["M9", 217.960, 508.427], ["M9", 217.960, 513.760], ["M9", 217.960, 519.093], ["M9", 282.760, 508.427], ["M9", 282.760, 513.760], ["M9", 282.760, 519.093], ["M9", 271.960, 508.427], ["M9", 271.960, 513.760], ["M9", 271.960, 519.093], ["M9", 325.960, 508.427], ["M9", 325.960, 513.760], ["M9", 325.960, 519.093], ["M9", 379.960, 508.427], ["M9", 379.960, 513.760], ["M9", 379.960, 519.093], ["M9", 369.160, 508.427], ["M9", 369.160, 513.760], ["M9", 369.160, 519.093], ["M9", 423.160, 508.427], ["M9", 423.160, 513.760], ["M9", 423.160, 519.093], ["M9", 477.160, 508.427], ["M9", 477.160, 513.760], ["M9", 477.160, 519.093], ["M9", 531.160, 508.427], ["M9", 531.160, 513.760], ["M9", 531.160, 519.093], ["M9", 520.360, 508.427], ["M9", 520.360, 513.760], ["M9", 520.360, 519.093], ["M9", 574.360, 508.427], ["M9", 574.360, 513.760], ["M9", 574.360, 519.093]]
sources.VSS = [["M9", 53.360, 44.667], ["M9", 53.360, 50.000], ["M9", 53.360, 55.333], ["M9", 42.560, 44.667], ["M9", 42.560, 50.000], ["M9", 42.560, 55.333], ["M9", 107.360, 44.667], ["M9", 107.360, 50.000], ["M9", 107.360, 55.333], ["M9", 96.560, 44.667], ["M9", 96.560, 50.000], ["M9", 96.560, 55.333], ["M9", 150.560, 44.667], ["M9", 150.560, 50.000], ["M9", 150.560, 55.333], ["M9", 204.560, 44.667], ["M9", 204.560, 50.000], ["M9", 204.560, 55.333], ["M9", 193.760, 44.667], ["M9", 193.760, 50.000], ["M9", 193.760, 55.333], ["M9", 247.760, 44.667], ["M9", 247.760, 50.000], ["M9", 247.760, 55.333], ["M9", 301.760, 44.667], ["M9", 301.760, 50.000], ["M9", 301.760, 55.333], ["M9", 355.760, 44.667], ["M9", 355.760, 50.000], ["M9", 355.760, 55.333], ["M9", 344.960, 44.667], ["M9", 344.960, 50.000], ["M9", 344.960, 55.333], ["M9", 398.960, 44.667], ["M9", 398.960, 50.000], ["M9", 398.960, 55.333], ["M9", 452.960, 44.667], ["M9", 452.960, 50.000], ["M9", 452.960, 55.333], ["M9", 442.160, 44.667], ["M9", 442.160, 50.000], ["M9", 442.160, 55.333], ["M9", 506.960, 44.667], ["M9", 506.960, 50.000], ["M9", 506.960, 55.333], ["M9", 496.160, 44.667], ["M9", 496.160, 50.000], ["M9", 496.160, 55.333], ["M9", 550.160, 44.667], ["M9", 550.160, 50.000], ["M9", 550.160, 55.333], ["M9", 604.160, 44.667], ["M9", 604.160, 50.000], ["M9", 604.160, 55.333], ["M9", 593.360, 44.667], ["M9", 593.360, 50.000], ["M9", 593.360, 55.333], ["M9", 53.360, 94.667], ["M9", 53.360, 100.000], ["M9", 53.360, 105.333], ["M9", 42.560, 94.667], ["M9", 42.560, 100.000], ["M9", 42.560, 105.333], ["M9", 107.360, 94.667], ["M9", 107.360, 100.000], ["M9", 107.360, 105.333], ["M9", 96.560, 94.667], ["M9", 96.560, 100.000], ["M9", 96.560, 105.333], ["M9", 150.560, 94.667], ["M9", 150.560, 100.000], ["M9", 150.560, 105.333], ["M9", 204.560, 94.667], ["M9", 204.560, 100.000], ["M9", 204.560, 105.333], ["M9", 193.760, 94.667], ["M9", 193.760, 100.000], ["M9", 193.760, 105.333], ["M9", 247.760, 94.667], ["M9", 247.760, 100.000], ["M9", 247.760, 105.333], ["M9", 301.760, 94.667], ["M9", 301.760, 100.000], ["M9", 301.760, 105.333], ["M9", 355.760, 94.667], ["M9", 355.760, 100.000], ["M9", 355.760, 105.333], ["M9", 344.960, 94.667], ["M9", 344.960, 100.000], ["M9", 344.960, 105.333], ["M9", 398.960, 94.667], ["M9", 398.960, 100.000], ["M9", 398.960, 105.333], ["M9", 452.960, 94.667], ["M9", 452.960, 100.000], ["M9", 452.960, 105.333], ["M9", 442.160, 94.667], ["M9", 442.160, 100.000], ["M9", 442.160, 105.333], ["M9", 506.960, 94.667], ["M9", 506.960, 100.000], ["M9", 506.960, 105.333], ["M9", 496.160, 94.667], ["M9", 496.160, 100.000], ["M9", 496.160, 105.333], ["M9", 550.160, 94.667], ["M9", 550.160, 100.000], ["M9", 550.160, 105.333], ["M9", 604.160, 94.667], ["M9", 604.160, 100.000], ["M9", 604.160, 105.333], ["M9", 593.360, 94.667], ["M9", 593.360, 100.000], ["M9", 593.360, 105.333], ["M9", 53.360, 144.667], ["M9", 53.360, 150.000], ["M9", 53.360, 155.333], ["M9", 42.560, 144.667], ["M9", 42.560, 150.000], ["M9", 42.560, 155.333], ["M9", 107.360, 144.667], ["M9", 107.360, 150.000], ["M9", 107.360, 155.333], ["M9", 96.560, 144.667], ["M9", 96.560, 150.000], ["M9", 96.560, 155.333], ["M9", 150.560, 144.667], ["M9", 150.560, 150.000], ["M9", 150.560, 155.333], ["M9", 204.560, 144.667], ["M9", 204.560, 150.000], ["M9", 204.560, 155.333], ["M9", 193.760, 144.667], ["M9", 193.760, 150.000], ["M9", 193.760, 155.333], ["M9", 247.760, 144.667], ["M9", 247.760, 150.000], ["M9", 247.760, 155.333], ["M9", 301.760, 144.667], ["M9", 301.760, 150.000], ["M9", 301.760, 155.333], ["M9", 355.760, 144.667], ["M9", 355.760, 150.000], ["M9", 355.760, 155.333], ["M9", 344.960, 144.667], ["M9", 344.960, 150.000], ["M9", 344.960, 155.333], ["M9", 398.960, 144.667], ["M9", 398.960, 150.000], ["M9", 398.960, 155.333], ["M9", 452.960, 144.667], ["M9", 452.960, 150.000], ["M9", 452.960, 155.333], ["M9", 442.160, 144.667], ["M9", 442.160, 150.000], ["M9", 442.160, 155.333], ["M9", 506.960, 144.667], ["M9", 506.960, 150.000], ["M9", 506.960, 155.333], ["M9", 496.160, 144.667], ["M9", 496.160, 150.000], ["M9", 496.160, 155.333], ["M9", 550.160, 144.667], ["M9", 550.160, 150.000], ["M9", 550.160, 155.333], ["M9", 604.160, 144.667], ["M9", 604.160, 150.000], ["M9", 604.160, 155.333], ["M9", 593.360, 144.667], ["M9", 593.360, 150.000], ["M9", 593.360, 155.333], ["M9", 53.360, 194.667], ["M9", 53.360, 200.000], ["M9", 53.360, 205.333], ["M9", 42.560, 194.667], ["M9", 42.560, 200.000], ["M9", 42.560, 205.333], ["M9", 107.360, 194.667], ["M9", 107.360, 200.000], ["M9", 107.360, 205.333], ["M9", 96.560, 194.667], ["M9", 96.560, 200.000], ["M9", 96.560, 205.333], ["M9", 150.560, 194.667], ["M9", 150.560, 200.000], ["M9", 150.560, 205.333], ["M9", 204.560, 194.667], ["M9", 204.560, 200.000], ["M9", 204.560, 205.333], ["M9", 193.760, 194.667], ["M9", 193.760, 200.000], ["M9", 193.760, 205.333], ["M9", 247.760, 194.667], ["M9", 247.760, 200.000], ["M9", 247.760, 205.333], ["M9", 301.760, 194.667], ["M9", 301.760, 200.000], ["M9", 301.760, 205.333], ["M9", 355.760, 194.667], ["M9", 355.760, 200.000], ["M9", 355.760, 205.333], ["M9", 344.960, 194.667], ["M9", 344.960, 200.000], ["M9", 344.960, 205.333], ["M9", 398.960, 194.667], ["M9", 398.960, 200.000], ["M9", 398.960, 205.333], ["M9", 452.960, 194.667], ["M9", 452.960, 200.000], ["M9", 452.960, 205.333], ["M9", 442.160, 194.667], ["M9", 442.160, 200.000], ["M9", 442.160, 205.333], ["M9", 506.960, 194.667], ["M9", 506.960, 200.000], ["M9", 506.960, 205.333], ["M9", 496.160, 194.667], ["M9", 496.160, 200.000], ["M9", 496.160, 205.333], ["M9", 550.160, 194.667], ["M9", 550.160, 200.000], ["M9", 550.160, 205.333], ["M9", 604.160, 194.667], ["M9", 604.160, 200.000], ["M9", 604.160, 205.333], ["M9", 593.360, 194.667], ["M9", 593.360, 200.000], ["M9", 593.360, 205.333], ["M9", 53.360, 244.667], ["M9", 53.360, 250.000], ["M9", 53.360, 255.333], ["M9", 42.560, 244.667], ["M9", 42.560, 250.000], ["M9", 42.560, 255.333], ["M9", 107.360, 244.667], ["M9", 107.360, 250.000], ["M9", 107.360, 255.333], ["M9", 96.560, 244.667], ["M9", 96.560, 250.000], ["M9", 96.560, 255.333], ["M9", 150.560, 244.667], ["M9", 150.560, 250.000], ["M9", 150.560, 255.333], ["M9", 204.560, 244.667], ["M9", 204.560, 250.000], ["M9", 204.560, 255.333], ["M9", 193.760, 244.667], ["M9", 193.760, 250.000], ["M9", 193.760, 255.333], ["M9", 247.760, 244.667], ["M9", 247.760, 250.000], ["M9", 247.760, 255.333], ["M9", 301.760, 244.667], ["M9", 301.760, 250.000], ["M9", 301.760, 255.333], ["M9", 355.760, 244.667], ["M9", 355.760, 250.000], ["M9", 355.760, 255.333], ["M9", 344.960, 244.667], ["M9", 344.960, 250.000], ["M9", 344.960, 255.333], ["M9", 398.960, 244.667], ["M9", 398.960, 250.000], ["M9", 398.960, 255.333], ["M9", 452.960, 244.667], ["M9", 452.960, 250.000], ["M9", 452.960, 255.333], ["M9", 442.160, 244.667], ["M9", 442.160, 250.000], ["M9", 442.160, 255.333], ["M9", 506.960, 244.667], ["M9", 506.960, 250.000], ["M9", 506.960, 255.333], ["M9", 496.160, 244.667], ["M9", 496.160, 250.000], ["M9", 496.160, 255.333], ["M9", 550.160, 244.667], ["M9", 550.160, 250.000], ["M9", 550.160, 255.333], ["M9", 604.160, 244.667], ["M9", 604.160, 250.000], ["M9", 604.160, 255.333], ["M9", 593.360, 244.667], ["M9", 593.360, 250.000], ["M9", 593.360, 255.333], ["M9", 53.360, 294.667], ["M9", 53.360, 300.000], ["M9", 53.360, 305.333], ["M9", 42.560, 294.667], ["M9", 42.560, 300.000], ["M9", 42.560, 305.333], ["M9", 107.360, 294.667], ["M9", 107.360, 300.000], ["M9", 107.360, 305.333], ["M9", 96.560, 294.667], ["M9", 96.560, 300.000], ["M9", 96.560, 305.333], ["M9", 150.560, 294.667], ["M9", 150.560, 300.000], ["M9", 150.560, 305.333], ["M9", 204.560, 294.667], ["M9", 204.560, 300.000], ["M9", 204.560, 305.333], ["M9", 193.760, 294.667], ["M9", 193.760, 300.000], ["M9", 193.760, 305.333], ["M9", 247.760, 294.667], ["M9", 247.760, 300.000], ["M9", 247.760, 305.333], ["M9", 301.760, 294.667], ["M9", 301.760, 300.000], ["M9", 301.760, 305.333], ["M9", 355.760, 294.667], ["M9", 355.760, 300.000], ["M9", 355.760, 305.333], ["M9", 344.960, 294.667], ["M9", 344.960, 300.000], ["M9", 344.960, 305.333], ["M9", 398.960, 294.667], ["M9", 398.960, 300.000], ["M9", 398.960, 305.333], ["M9", 452.960, 294.667], ["M9", 452.960, 300.000], ["M9", 452.960, 305.333], ["M9", 442.160, 294.667], ["M9", 442.160, 300.000], ["M9", 442.160, 305.333], ["M9", 506.960, 294.667], ["M9", 506.960, 300.000], ["M9", 506.960, 305.333], ["M9", 496.160, 294.667], ["M9", 496.160, 300.000], ["M9", 496.160, 305.333], ["M9", 550.160, 294.667], ["M9", 550.160, 300.000], ["M9", 550.160, 305.333], ["M9", 604.160, 294.667], ["M9", 604.160, 300.000], ["M9", 604.160, 305.333], ["M9", 593.360, 294.667], ["M9", 593.360, 300.000], ["M9", 593.360, 305.333], ["M9", 53.360, 344.667], ["M9", 53.360, 350.000], ["M9", 53.360, 355.333], ["M9", 42.560, 344.667], ["M9", 42.560, 350.000], ["M9", 42.560, 355.333], ["M9", 107.360, 344.667], ["M9", 107.360, 350.000], ["M9", 107.360, 355.333], ["M9", 96.560, 344.667], ["M9", 96.560, 350.000], ["M9", 96.560, 355.333], ["M9", 150.560, 344.667], ["M9", 150.560, 350.000], ["M9", 150.560, 355.333], ["M9", 204.560, 344.667], ["M9", 204.560, 350.000], ["M9", 204.560, 355.333], ["M9", 193.760, 344.667], ["M9", 193.760, 350.000], ["M9", 193.760, 355.333], ["M9", 247.760, 344.667], ["M9", 247.760, 350.000], ["M9", 247.760, 355.333], ["M9", 301.760, 344.667], ["M9", 301.760, 350.000], ["M9", 301.760, 355.333], ["M9", 355.760, 344.667], ["M9", 355.760, 350.000], ["M9", 355.760, 355.333], ["M9", 344.960, 344.667], ["M9", 344.960, 350.000], ["M9", 344.960, 355.333], ["M9", 398.960, 344.667], ["M9", 398.960, 350.000], ["M9", 398.960, 355.333], ["M9", 452.960, 344.667], ["M9", 452.960, 350.000], ["M9", 452.960, 355.333], ["M9", 442.160, 344.667], ["M9", 442.160, 350.000], ["M9", 442.160, 355.333], ["M9", 506.960, 344.667], ["M9", 506.960, 350.000], ["M9", 506.960, 355.333], ["M9", 496.160, 344.667], ["M9", 496.160, 350.000], ["M9", 496.160, 355.333], ["M9", 550.160, 344.667], ["M9", 550.160, 350.000], ["M9", 550.160, 355.333], ["M9", 604.160, 344.667], ["M9", 604.160, 350.000], ["M9", 604.160, 355.333], ["M9", 593.360, 344.667], ["M9", 593.360, 350.000], ["M9", 593.360, 355.333], ["M9", 53.360, 394.667], ["M9", 53.360, 400.000], ["M9", 53.360, 405.333], ["M9", 42.560, 394.667], ["M9", 42.560, 400.000], ["M9", 42.560, 405.333], ["M9", 107.360, 394.667], ["M9", 107.360, 400.000], ["M9", 107.360, 405.333], ["M9", 96.560, 394.667], ["M9", 96.560, 400.000], ["M9", 96.560, 405.333], ["M9", 150.560, 394.667], ["M9", 150.560, 400.000], ["M9", 150.560, 405.333], ["M9", 204.560, 394.667], ["M9", 204.560, 400.000], ["M9", 204.560, 405.333], ["M9", 193.760, 394.667], ["M9", 193.760, 400.000], ["M9", 193.760, 405.333], ["M9", 247.760, 394.667], ["M9", 247.760, 400.000], ["M9", 247.760, 405.333], ["M9", 301.760, 394.667], ["M9", 301.760, 400.000], ["M9", 301.760, 405.333], ["M9", 355.760, 394.667], ["M9", 355.760, 400.000], ["M9", 355.760, 405.333], ["M9", 344.960, 394.667], ["M9", 344.960, 400.000], ["M9", 344.960, 405.333], ["M9", 398.960, 394.667], ["M9", 398.960, 400.000], ["M9", 398.960, 405.333], ["M9", 452.960, 394.667], ["M9", 452.960, 400.000], ["M9", 452.960, 405.333], ["M9", 442.160, 394.667], ["M9", 442.160, 400.000], ["M9", 442.160, 405.333], ["M9", 506.960, 394.667], ["M9", 506.960, 400.000], ["M9", 506.960, 405.333], ["M9", 496.160, 394.667], ["M9", 496.160, 400.000], ["M9", 496.160, 405.333], ["M9", 550.160, 394.667], ["M9", 550.160, 400.000], ["M9", 550.160, 405.333], ["M9", 604.160, 394.667], ["M9", 604.160, 400.000], ["M9", 604.160, 405.333], ["M9", 593.360, 394.667], ["M9", 593.360, 400.000], ["M9", 593.360, 405.333], ["M9", 53.360, 444.667], ["M9", 53.360, 450.000], ["M9", 53.360, 455.333], ["M9", 42.560, 444.667], ["M9", 42.560, 450.000], ["M9", 42.560, 455.333], ["M9", 107.360, 444.667], ["M9", 107.360, 450.000], ["M9", 107.360, 455.333], ["M9", 96.560, 444.667], ["M9", 96.560, 450.000], ["M9", 96.560, 455.333], ["M9", 150.560, 444.667], ["M9", 150.560, 450.000], ["M9", 150.560, 455.333], ["M9", 204.560, 444.667], ["M9", 204.560, 450.000], ["M9", 204.560, 455.333], ["M9", 193.760, 444.667], ["M9", 193.760, 450.000], ["M9", 193.760, 455.333], ["M9", 247.760, 444.667], ["M9", 247.760, 450.000], ["M9", 247.760, 455.333], ["M9", 301.760, 444.667], ["M9", 301.760, 450.000], ["M9", 301.760, 455.333], ["M9", 355.760, 444.667], ["M9", 355.760, 450.000], ["M9", 355.760, 455.333], ["M9", 344.960, 444.667], ["M9", 344.960, 450.000], ["M9", 344.960, 455.333], ["M9", 398.960, 444.667], ["M9", 398.960, 450.000], ["M9", 398.960, 455.333], ["M9", 452.960, 444.667], ["M9", 452.960, 450.000], ["M9", 452.960, 455.333], ["M9", 442.160, 444.667], ["M9", 442.160, 450.000], ["M9", 442.160, 455.333], ["M9", 506.960, 444.667], ["M9", 506.960, 450.000], ["M9", 506.960, 455.333], ["M9", 496.160, 444.667], ["M9", 496.160, 450.000], ["M9", 496.160, 455.333], ["M9", 550.160, 444.667], ["M9", 550.160, 450.000], ["M9", 550.160, 455.333], ["M9", 604.160, 444.667], ["M9", 604.160, 450.000], ["M9", 604.160, 455.333], ["M9", 593.360, 444.667], ["M9", 593.360, 450.000], ["M9", 593.360, 455.333], ["M9", 53.360, 494.667], ["M9", 53.360, 500.000], ["M9", 53.360, 505.333], ["M9", 42.560, 494.667], ["M9", 42.560, 500.000], ["M9", 42.560, 505.333], ["M9", 107.360, 494.667], ["M9", 107.360, 500.000], ["M9", 107.360, 505.333], ["M9", 96.560, 494.667], ["M9", 96.560, 500.000], ["M9", 96.560, 505.333], ["M9", 150.560, 494.667], ["M9", 150.560, 500.000], ["M9", 150.560, 505.333], ["M9", 204.560, 494.667], ["M9", 204.560, 500.000], ["M9", 204.560, 505.333], ["M9", 193.760, 494.667], ["M9", 193.760, 500.000], ["M9", 193.760, 505.333], ["M9", 247.760, 494.667], ["M9", 247.760, 500.000], ["M9", 247.760, 505.333], ["M9", 301.760, 494.667], ["M9", 301.760, 500.000], ["M9", 301.760, 505.333], ["M9", 355.760, 494.667], ["M9", 355.760, 500.000], ["M9", 355.760, 505.333], ["M9", 344.960, 494.667], ["M9", 344.960, 500.000], ["M9", 344.960, 505.333], ["M9", 398.960, 494.667], ["M9", 398.960, 500.000], ["M9", 398.960, 505.333], ["M9", 452.960, 494.667], ["M9", 452.960, 500.000], ["M9", 452.960, 505.333], ["M9", 442.160, 494.667], ["M9", 442.160, 500.000], ["M9", 442.160, 505.333], ["M9", 506.960, 494.667], ["M9", 506.960, 500.000], ["M9", 506.960, 505.333], ["M9", 496.160, 494.667], ["M9", 496.160, 500.000], ["M9", 496.160, 505.333], ["M9", 550.160, 494.667], ["M9", 550.160, 500.000], ["M9", 550.160, 505.333], ["M9", 604.160, 494.667], ["M9", 604.160, 500.000], ["M9", 604.160, 505.333], ["M9", 593.360, 494.667], ["M9", 593.360, 500.000], ["M9", 593.360, 505.333], ["M9", 53.360, 7.427], ["M9", 53.360, 12.760], ["M9", 53.360, 18.093], ["M9", 42.560, 7.427], ["M9", 42.560, 12.760], ["M9", 42.560, 18.093], ["M9", 107.360, 7.427], ["M9", 107.360, 12.760], ["M9", 107.360, 18.093], ["M9", 96.560, 7.427], ["M9", 96.560, 12.760], ["M9", 96.560, 18.093], ["M9", 150.560, 7.427], ["M9", 150.560, 12.760], ["M9", 150.560, 18.093], ["M9", 204.560, 7.427], ["M9", 204.560, 12.760], ["M9", 204.560, 18.093], ["M9", 193.760, 7.427], ["M9", 193.760, 12.760], ["M9", 193.760, 18.093], ["M9", 247.760, 7.427], ["M9", 247.760, 12.760], ["M9", 247.760, 18.093], ["M9", 301.760, 7.427], ["M9", 301.760, 12.760], ["M9", 301.760, 18.093], ["M9", 355.760, 7.427], ["M9", 355.760, 12.760], ["M9", 355.760, 18.093], ["M9", 344.960, 7.427], ["M9", 344.960, 12.760], ["M9", 344.960, 18.093], ["M9", 398.960, 7.427], ["M9", 398.960, 12.760], ["M9", 398.960, 18.093], ["M9", 452.960, 7.427], ["M9", 452.960, 12.760], ["M9", 452.960, 18.093], ["M9", 442.160, 7.427], ["M9", 442.160, 12.760], ["M9", 442.160, 18.093], ["M9", 506.960, 7.427], ["M9", 506.960, 12.760], ["M9", 506.960, 18.093], ["M9", 496.160, 7.427], ["M9", 496.160, 12.760], ["M9", 496.160, 18.093], ["M9", 550.160, 7.427], ["M9", 550.160, 12.760], ["M9", 550.160, 18.093], ["M9", 604.160, 7.427], ["M9", 604.160, 12.760], ["M9", 604.160, 18.093], ["M9", 593.360, 7.427], ["M9", 593.360, 12.760], ["M9", 593.360, 18.093]]
