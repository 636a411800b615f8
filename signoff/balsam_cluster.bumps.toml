# Written by scripts/bump_sources.py from balsam_cluster.def: bumps every 50 um
# for each rail, 16 um pads, 3 feed points on the M9 strap under each pad.
[power]
sources.VDD = [["M9", 34.360, 19.667], ["M9", 34.360, 25.000], ["M9", 34.360, 30.333], ["M9", 77.560, 19.667], ["M9", 77.560, 25.000], ["M9", 77.560, 30.333], ["M9", 120.760, 19.667], ["M9", 120.760, 25.000], ["M9", 120.760, 30.333], ["M9", 185.560, 19.667], ["M9", 185.560, 25.000], ["M9", 185.560, 30.333], ["M9", 228.760, 19.667], ["M9", 228.760, 25.000], ["M9", 228.760, 30.333], ["M9", 271.960, 19.667], ["M9", 271.960, 25.000], ["M9", 271.960, 30.333], ["M9", 315.160, 19.667], ["M9", 315.160, 25.000], ["M9", 315.160, 30.333], ["M9", 379.960, 19.667], ["M9", 379.960, 25.000], ["M9", 379.960, 30.333], ["M9", 423.160, 19.667], ["M9", 423.160, 25.000], ["M9", 423.160, 30.333], ["M9", 466.360, 19.667], ["M9", 466.360, 25.000], ["M9", 466.360, 30.333], ["M9", 531.160, 19.667], ["M9", 531.160, 25.000], ["M9", 531.160, 30.333], ["M9", 574.360, 19.667], ["M9", 574.360, 25.000], ["M9", 574.360, 30.333], ["M9", 34.360, 69.667], ["M9", 34.360, 75.000], ["M9", 34.360, 80.333], ["M9", 77.560, 69.667], ["M9", 77.560, 75.000], ["M9", 77.560, 80.333], ["M9", 120.760, 69.667], ["M9", 120.760, 75.000], ["M9", 120.760, 80.333], ["M9", 185.560, 69.667], ["M9", 185.560, 75.000], ["M9", 185.560, 80.333], ["M9", 228.760, 69.667], ["M9", 228.760, 75.000], ["M9", 228.760, 80.333], ["M9", 271.960, 69.667], ["M9", 271.960, 75.000], ["M9", 271.960, 80.333], ["M9", 315.160, 69.667], ["M9", 315.160, 75.000], ["M9", 315.160, 80.333], ["M9", 379.960, 69.667], ["M9", 379.960, 75.000], ["M9", 379.960, 80.333], ["M9", 423.160, 69.667], ["M9", 423.160, 75.000], ["M9", 423.160, 80.333], ["M9", 466.360, 69.667], ["M9", 466.360, 75.000], ["M9", 466.360, 80.333], ["M9", 531.160, 69.667], ["M9", 531.160, 75.000], ["M9", 531.160, 80.333], ["M9", 574.360, 69.667], ["M9", 574.360, 75.000], ["M9", 574.360, 80.333], ["M9", 34.360, 119.667], ["M9", 34.360, 125.000], ["M9", 34.360, 130.333], ["M9", 77.560, 119.667], ["M9", 77.560, 125.000], ["M9", 77.560, 130.333], ["M9", 120.760, 119.667], ["M9", 120.760, 125.000], ["M9", 120.760, 130.333], ["M9", 185.560, 119.667], ["M9", 185.560, 125.000], ["M9", 185.560, 130.333], ["M9", 228.760, 119.667], ["M9", 228.760, 125.000], ["M9", 228.760, 130.333], ["M9", 271.960, 119.667], ["M9", 271.960, 125.000], ["M9", 271.960, 130.333], ["M9", 315.160, 119.667], ["M9", 315.160, 125.000], ["M9", 315.160, 130.333], ["M9", 379.960, 119.667], ["M9", 379.960, 125.000], ["M9", 379.960, 130.333], ["M9", 423.160, 119.667], ["M9", 423.160, 125.000], ["M9", 423.160, 130.333], ["M9", 466.360, 119.667], ["M9", 466.360, 125.000], ["M9", 466.360, 130.333], ["M9", 531.160, 119.667], ["M9", 531.160, 125.000], ["M9", 531.160, 130.333], ["M9", 574.360, 119.667], ["M9", 574.360, 125.000], ["M9", 574.360, 130.333], ["M9", 34.360, 169.667], ["M9", 34.360, 175.000], ["M9", 34.360, 180.333], ["M9", 77.560, 169.667], ["M9", 77.560, 175.000], ["M9", 77.560, 180.333], ["M9", 120.760, 169.667], ["M9", 120.760, 175.000], ["M9", 120.760, 180.333], ["M9", 185.560, 169.667], ["M9", 185.560, 175.000], ["M9", 185.560, 180.333], ["M9", 228.760, 169.667], ["M9", 228.760, 175.000], ["M9", 228.760, 180.333], ["M9", 271.960, 169.667], ["M9", 271.960, 175.000], ["M9", 271.960, 180.333], ["M9", 315.160, 169.667], ["M9", 315.160, 175.000], ["M9", 315.160, 180.333], ["M9", 379.960, 169.667], ["M9", 379.960, 175.000], ["M9", 379.960, 180.333], ["M9", 423.160, 169.667], ["M9", 423.160, 175.000], ["M9", 423.160, 180.333], ["M9", 466.360, 169.667], ["M9", 466.360, 175.000], ["M9", 466.360, 180.333], ["M9", 531.160, 169.667], ["M9", 531.160, 175.000], ["M9", 531.160, 180.333], ["M9", 574.360, 169.667], ["M9", 574.360, 175.000], ["M9", 574.360, 180.333], ["M9", 34.360, 219.667], ["M9", 34.360, 225.000], ["M9", 34.360, 230.333], ["M9", 77.560, 219.667], ["M9", 77.560, 225.000], ["M9", 77.560, 230.333], ["M9", 120.760, 219.667], ["M9", 120.760, 225.000], ["M9", 120.760, 230.333], ["M9", 185.560, 219.667], ["M9", 185.560, 225.000], ["M9", 185.560, 230.333], ["M9", 228.760, 219.667], ["M9", 228.760, 225.000], ["M9", 228.760, 230.333], ["M9", 271.960, 219.667], ["M9", 271.960, 225.000], ["M9", 271.960, 230.333], ["M9", 315.160, 219.667], ["M9", 315.160, 225.000], ["M9", 315.160, 230.333], ["M9", 379.960, 219.667], ["M9", 379.960, 225.000], ["M9", 379.960, 230.333], ["M9", 423.160, 219.667], ["M9", 423.160, 225.000], ["M9", 423.160, 230.333], ["M9", 466.360, 219.667], ["M9", 466.360, 225.000], ["M9", 466.360, 230.333], ["M9", 531.160, 219.667], ["M9", 531.160, 225.000], ["M9", 531.160, 230.333], ["M9", 574.360, 219.667], ["M9", 574.360, 225.000], ["M9", 574.360, 230.333], ["M9", 34.360, 269.667], ["M9", 34.360, 275.000], ["M9", 34.360, 280.333], ["M9", 77.560, 269.667], ["M9", 77.560, 275.000], ["M9", 77.560, 280.333], ["M9", 120.760, 269.667], ["M9", 120.760, 275.000], ["M9", 120.760, 280.333], ["M9", 185.560, 269.667], ["M9", 185.560, 275.000], ["M9", 185.560, 280.333], ["M9", 228.760, 269.667], ["M9", 228.760, 275.000], ["M9", 228.760, 280.333], ["M9", 271.960, 269.667], ["M9", 271.960, 275.000], ["M9", 271.960, 280.333], ["M9", 315.160, 269.667], ["M9", 315.160, 275.000], ["M9", 315.160, 280.333], ["M9", 379.960, 269.667], ["M9", 379.960, 275.000], ["M9", 379.960, 280.333], ["M9", 423.160, 269.667], ["M9", 423.160, 275.000], ["M9", 423.160, 280.333], ["M9", 466.360, 269.667], ["M9", 466.360, 275.000], ["M9", 466.360, 280.333], ["M9", 531.160, 269.667], ["M9", 531.160, 275.000], ["M9", 531.160, 280.333], ["M9", 574.360, 269.667], ["M9", 574.360, 275.000], ["M9", 574.360, 280.333], ["M9", 34.360, 319.667], ["M9", 34.360, 325.000], ["M9", 34.360, 330.333], ["M9", 77.560, 319.667], ["M9", 77.560, 325.000], ["M9", 77.560, 330.333], ["M9", 120.760, 319.667], ["M9", 120.760, 325.000], ["M9", 120.760, 330.333], ["M9", 185.560, 319.667], ["M9", 185.560, 325.000], ["M9", 185.560, 330.333], ["M9", 228.760, 319.667], ["M9", 228.760, 325.000], ["M9", 228.760, 330.333], ["M9", 271.960, 319.667], ["M9", 271.960, 325.000], ["M9", 271.960, 330.333], ["M9", 315.160, 319.667], ["M9", 315.160, 325.000], ["M9", 315.160, 330.333], ["M9", 379.960, 319.667], ["M9", 379.960, 325.000], ["M9", 379.960, 330.333], ["M9", 423.160, 319.667], ["M9", 423.160, 325.000], ["M9", 423.160, 330.333], ["M9", 466.360, 319.667], ["M9", 466.360, 325.000], ["M9", 466.360, 330.333], ["M9", 531.160, 319.667], ["M9", 531.160, 325.000], ["M9", 531.160, 330.333], ["M9", 574.360, 319.667], ["M9", 574.360, 325.000], ["M9", 574.360, 330.333], ["M9", 34.360, 369.667], ["M9", 34.360, 375.000], ["M9", 34.360, 380.333], ["M9", 77.560, 369.667], ["M9", 77.560, 375.000], ["M9", 77.560, 380.333], ["M9", 120.760, 369.667], ["M9", 120.760, 375.000], ["M9", 120.760, 380.333], ["M9", 185.560, 369.667], ["M9", 185.560, 375.000], ["M9", 185.560, 380.333], ["M9", 228.760, 369.667], ["M9", 228.760, 375.000], ["M9", 228.760, 380.333], ["M9", 271.960, 369.667], ["M9", 271.960, 375.000], ["M9", 271.960, 380.333], ["M9", 315.160, 369.667], ["M9", 315.160, 375.000], ["M9", 315.160, 380.333], ["M9", 379.960, 369.667], ["M9", 379.960, 375.000], ["M9", 379.960, 380.333], ["M9", 423.160, 369.667], ["M9", 423.160, 375.000], ["M9", 423.160, 380.333], ["M9", 466.360, 369.667], ["M9", 466.360, 375.000], ["M9", 466.360, 380.333], ["M9", 531.160, 369.667], ["M9", 531.160, 375.000], ["M9", 531.160, 380.333], ["M9", 574.360, 369.667], ["M9", 574.360, 375.000], ["M9", 574.360, 380.333], ["M9", 34.360, 419.667], ["M9", 34.360, 425.000], ["M9", 34.360, 430.333], ["M9", 77.560, 419.667], ["M9", 77.560, 425.000], ["M9", 77.560, 430.333], ["M9", 120.760, 419.667], ["M9", 120.760, 425.000], ["M9", 120.760, 430.333], ["M9", 185.560, 419.667], ["M9", 185.560, 425.000], ["M9", 185.560, 430.333], ["M9", 228.760, 419.667], ["M9", 228.760, 425.000], ["M9", 228.760, 430.333], ["M9", 271.960, 419.667], ["M9", 271.960, 425.000], ["M9", 271.960, 430.333], ["M9", 315.160, 419.667], ["M9", 315.160, 425.000], ["M9", 315.160, 430.333], ["M9", 379.960, 419.667], ["M9", 379.960, 425.000], ["M9", 379.960, 430.333], ["M9", 423.160, 419.667], ["M9", 423.160, 425.000], ["M9", 423.160, 430.333], ["M9", 466.360, 419.667], ["M9", 466.360, 425.000], ["M9", 466.360, 430.333], ["M9", 531.160, 419.667], ["M9", 531.160, 425.000], ["M9", 531.160, 430.333], ["M9", 574.360, 419.667], ["M9", 574.360, 425.000], ["M9", 574.360, 430.333], ["M9", 34.360, 469.667], ["M9", 34.360, 475.000], ["M9", 34.360, 480.333], ["M9", 77.560, 469.667], ["M9", 77.560, 475.000], ["M9", 77.560, 480.333], ["M9", 120.760, 469.667], ["M9", 120.760, 475.000], ["M9", 120.760, 480.333], ["M9", 185.560, 469.667], ["M9", 185.560, 475.000], ["M9", 185.560, 480.333], ["M9", 228.760, 469.667], ["M9", 228.760, 475.000], ["M9", 228.760, 480.333], ["M9", 271.960, 469.667], ["M9", 271.960, 475.000], ["M9", 271.960, 480.333], ["M9", 315.160, 469.667], ["M9", 315.160, 475.000], ["M9", 315.160, 480.333], ["M9", 379.960, 469.667], ["M9", 379.960, 475.000], ["M9", 379.960, 480.333], ["M9", 423.160, 469.667], ["M9", 423.160, 475.000], ["M9", 423.160, 480.333], ["M9", 466.360, 469.667], ["M9", 466.360, 475.000], ["M9", 466.360, 480.333], ["M9", 531.160, 469.667], ["M9", 531.160, 475.000], ["M9", 531.160, 480.333], ["M9", 574.360, 469.667], ["M9", 574.360, 475.000], ["M9", 574.360, 480.333]]
sources.VSS = [["M9", 53.360, 44.667], ["M9", 53.360, 50.000], ["M9", 53.360, 55.333], ["M9", 96.560, 44.667], ["M9", 96.560, 50.000], ["M9", 96.560, 55.333], ["M9", 139.760, 44.667], ["M9", 139.760, 50.000], ["M9", 139.760, 55.333], ["M9", 204.560, 44.667], ["M9", 204.560, 50.000], ["M9", 204.560, 55.333], ["M9", 247.760, 44.667], ["M9", 247.760, 50.000], ["M9", 247.760, 55.333], ["M9", 290.960, 44.667], ["M9", 290.960, 50.000], ["M9", 290.960, 55.333], ["M9", 355.760, 44.667], ["M9", 355.760, 50.000], ["M9", 355.760, 55.333], ["M9", 398.960, 44.667], ["M9", 398.960, 50.000], ["M9", 398.960, 55.333], ["M9", 442.160, 44.667], ["M9", 442.160, 50.000], ["M9", 442.160, 55.333], ["M9", 506.960, 44.667], ["M9", 506.960, 50.000], ["M9", 506.960, 55.333], ["M9", 550.160, 44.667], ["M9", 550.160, 50.000], ["M9", 550.160, 55.333], ["M9", 53.360, 94.667], ["M9", 53.360, 100.000], ["M9", 53.360, 105.333], ["M9", 96.560, 94.667], ["M9", 96.560, 100.000], ["M9", 96.560, 105.333], ["M9", 139.760, 94.667], ["M9", 139.760, 100.000], ["M9", 139.760, 105.333], ["M9", 204.560, 94.667], ["M9", 204.560, 100.000], ["M9", 204.560, 105.333], ["M9", 247.760, 94.667], ["M9", 247.760, 100.000], ["M9", 247.760, 105.333], ["M9", 290.960, 94.667], ["M9", 290.960, 100.000], ["M9", 290.960, 105.333], ["M9", 355.760, 94.667], ["M9", 355.760, 100.000], ["M9", 355.760, 105.333], ["M9", 398.960, 94.667], ["M9", 398.960, 100.000], ["M9", 398.960, 105.333], ["M9", 442.160, 94.667], ["M9", 442.160, 100.000], ["M9", 442.160, 105.333], ["M9", 506.960, 94.667], ["M9", 506.960, 100.000], ["M9", 506.960, 105.333], ["M9", 550.160, 94.667], ["M9", 550.160, 100.000], ["M9", 550.160, 105.333], ["M9", 53.360, 144.667], ["M9", 53.360, 150.000], ["M9", 53.360, 155.333], ["M9", 96.560, 144.667], ["M9", 96.560, 150.000], ["M9", 96.560, 155.333], ["M9", 139.760, 144.667], ["M9", 139.760, 150.000], ["M9", 139.760, 155.333], ["M9", 204.560, 144.667], ["M9", 204.560, 150.000], ["M9", 204.560, 155.333], ["M9", 247.760, 144.667], ["M9", 247.760, 150.000], ["M9", 247.760, 155.333], ["M9", 290.960, 144.667], ["M9", 290.960, 150.000], ["M9", 290.960, 155.333], ["M9", 355.760, 144.667], ["M9", 355.760, 150.000], ["M9", 355.760, 155.333], ["M9", 398.960, 144.667], ["M9", 398.960, 150.000], ["M9", 398.960, 155.333], ["M9", 442.160, 144.667], ["M9", 442.160, 150.000], ["M9", 442.160, 155.333], ["M9", 506.960, 144.667], ["M9", 506.960, 150.000], ["M9", 506.960, 155.333], ["M9", 550.160, 144.667], ["M9", 550.160, 150.000], ["M9", 550.160, 155.333], ["M9", 53.360, 194.667], ["M9", 53.360, 200.000], ["M9", 53.360, 205.333], ["M9", 96.560, 194.667], ["M9", 96.560, 200.000], ["M9", 96.560, 205.333], ["M9", 139.760, 194.667], ["M9", 139.760, 200.000], ["M9", 139.760, 205.333], ["M9", 204.560, 194.667], ["M9", 204.560, 200.000], ["M9", 204.560, 205.333], ["M9", 247.760, 194.667], ["M9", 247.760, 200.000], ["M9", 247.760, 205.333], ["M9", 290.960, 194.667], ["M9", 290.960, 200.000], ["M9", 290.960, 205.333], ["M9", 355.760, 194.667], ["M9", 355.760, 200.000], ["M9", 355.760, 205.333], ["M9", 398.960, 194.667], ["M9", 398.960, 200.000], ["M9", 398.960, 205.333], ["M9", 442.160, 194.667], ["M9", 442.160, 200.000], ["M9", 442.160, 205.333], ["M9", 506.960, 194.667], ["M9", 506.960, 200.000], ["M9", 506.960, 205.333], ["M9", 550.160, 194.667], ["M9", 550.160, 200.000], ["M9", 550.160, 205.333], ["M9", 53.360, 244.667], ["M9", 53.360, 250.000], ["M9", 53.360, 255.333], ["M9", 96.560, 244.667], ["M9", 96.560, 250.000], ["M9", 96.560, 255.333], ["M9", 139.760, 244.667], ["M9", 139.760, 250.000], ["M9", 139.760, 255.333], ["M9", 204.560, 244.667], ["M9", 204.560, 250.000], ["M9", 204.560, 255.333], ["M9", 247.760, 244.667], ["M9", 247.760, 250.000], ["M9", 247.760, 255.333], ["M9", 290.960, 244.667], ["M9", 290.960, 250.000], ["M9", 290.960, 255.333], ["M9", 355.760, 244.667], ["M9", 355.760, 250.000], ["M9", 355.760, 255.333], ["M9", 398.960, 244.667], ["M9", 398.960, 250.000], ["M9", 398.960, 255.333], ["M9", 442.160, 244.667], ["M9", 442.160, 250.000], ["M9", 442.160, 255.333], ["M9", 506.960, 244.667], ["M9", 506.960, 250.000], ["M9", 506.960, 255.333], ["M9", 550.160, 244.667], ["M9", 550.160, 250.000], ["M9", 550.160, 255.333], ["M9", 53.360, 294.667], ["M9", 53.360, 300.000], ["M9", 53.360, 305.333], ["M9", 96.560, 294.667], ["M9", 96.560, 300.000], ["M9", 96.560, 305.333], ["M9", 139.760, 294.667], ["M9", 139.760, 300.000], ["M9", 139.760, 305.333], ["M9", 204.560, 294.667], ["M9", 204.560, 300.000], ["M9", 204.560, 305.333], ["M9", 247.760, 294.667], ["M9", 247.760, 300.000], ["M9", 247.760, 305.333], ["M9", 290.960, 294.667], ["M9", 290.960, 300.000], ["M9", 290.960, 305.333], ["M9", 355.760, 294.667], ["M9", 355.760, 300.000], ["M9", 355.760, 305.333], ["M9", 398.960, 294.667], ["M9", 398.960, 300.000], ["M9", 398.960, 305.333], ["M9", 442.160, 294.667], ["M9", 442.160, 300.000], ["M9", 442.160, 305.333], ["M9", 506.960, 294.667], ["M9", 506.960, 300.000], ["M9", 506.960, 305.333], ["M9", 550.160, 294.667], ["M9", 550.160, 300.000], ["M9", 550.160, 305.333], ["M9", 53.360, 344.667], ["M9", 53.360, 350.000], ["M9", 53.360, 355.333], ["M9", 96.560, 344.667], ["M9", 96.560, 350.000], ["M9", 96.560, 355.333], ["M9", 139.760, 344.667], ["M9", 139.760, 350.000], ["M9", 139.760, 355.333], ["M9", 204.560, 344.667], ["M9", 204.560, 350.000], ["M9", 204.560, 355.333], ["M9", 247.760, 344.667], ["M9", 247.760, 350.000], ["M9", 247.760, 355.333], ["M9", 290.960, 344.667], ["M9", 290.960, 350.000], ["M9", 290.960, 355.333], ["M9", 355.760, 344.667], ["M9", 355.760, 350.000], ["M9", 355.760, 355.333], ["M9", 398.960, 344.667], ["M9", 398.960, 350.000], ["M9", 398.960, 355.333], ["M9", 442.160, 344.667], ["M9", 442.160, 350.000], ["M9", 442.160, 355.333], ["M9", 506.960, 344.667], ["M9", 506.960, 350.000], ["M9", 506.960, 355.333], ["M9", 550.160, 344.667], ["M9", 550.160, 350.000], ["M9", 550.160, 355.333], ["M9", 53.360, 394.667], ["M9", 53.360, 400.000], ["M9", 53.360, 405.333], ["M9", 96.560, 394.667], ["M9", 96.560, 400.000], ["M9", 96.560, 405.333], ["M9", 139.760, 394.667], ["M9", 139.760, 400.000], ["M9", 139.760, 405.333], ["M9", 204.560, 394.667], ["M9", 204.560, 400.000], ["M9", 204.560, 405.333], ["M9", 247.760, 394.667], ["M9", 247.760, 400.000], ["M9", 247.760, 405.333], ["M9", 290.960, 394.667], ["M9", 290.960, 400.000], ["M9", 290.960, 405.333], ["M9", 355.760, 394.667], ["M9", 355.760, 400.000], ["M9", 355.760, 405.333], ["M9", 398.960, 394.667], ["M9", 398.960, 400.000], ["M9", 398.960, 405.333], ["M9", 442.160, 394.667], ["M9", 442.160, 400.000], ["M9", 442.160, 405.333], ["M9", 506.960, 394.667], ["M9", 506.960, 400.000], ["M9", 506.960, 405.333], ["M9", 550.160, 394.667], ["M9", 550.160, 400.000], ["M9", 550.160, 405.333], ["M9", 53.360, 444.667], ["M9", 53.360, 450.000], ["M9", 53.360, 455.333], ["M9", 96.560, 444.667], ["M9", 96.560, 450.000], ["M9", 96.560, 455.333], ["M9", 139.760, 444.667], ["M9", 139.760, 450.000], ["M9", 139.760, 455.333], ["M9", 204.560, 444.667], ["M9", 204.560, 450.000], ["M9", 204.560, 455.333], ["M9", 247.760, 444.667], ["M9", 247.760, 450.000], ["M9", 247.760, 455.333], ["M9", 290.960, 444.667], ["M9", 290.960, 450.000], ["M9", 290.960, 455.333], ["M9", 355.760, 444.667], ["M9", 355.760, 450.000], ["M9", 355.760, 455.333], ["M9", 398.960, 444.667], ["M9", 398.960, 450.000], ["M9", 398.960, 455.333], ["M9", 442.160, 444.667], ["M9", 442.160, 450.000], ["M9", 442.160, 455.333], ["M9", 506.960, 444.667], ["M9", 506.960, 450.000], ["M9", 506.960, 455.333], ["M9", 550.160, 444.667], ["M9", 550.160, 450.000], ["M9", 550.160, 455.333], ["M9", 53.360, 494.667], ["M9", 53.360, 500.000], ["M9", 53.360, 505.333], ["M9", 96.560, 494.667], ["M9", 96.560, 500.000], ["M9", 96.560, 505.333], ["M9", 139.760, 494.667], ["M9", 139.760, 500.000], ["M9", 139.760, 505.333], ["M9", 204.560, 494.667], ["M9", 204.560, 500.000], ["M9", 204.560, 505.333], ["M9", 247.760, 494.667], ["M9", 247.760, 500.000], ["M9", 247.760, 505.333], ["M9", 290.960, 494.667], ["M9", 290.960, 500.000], ["M9", 290.960, 505.333], ["M9", 355.760, 494.667], ["M9", 355.760, 500.000], ["M9", 355.760, 505.333], ["M9", 398.960, 494.667], ["M9", 398.960, 500.000], ["M9", 398.960, 505.333], ["M9", 442.160, 494.667], ["M9", 442.160, 500.000], ["M9", 442.160, 505.333], ["M9", 506.960, 494.667], ["M9", 506.960, 500.000], ["M9", 506.960, 505.333], ["M9", 550.160, 494.667], ["M9", 550.160, 500.000], ["M9", 550.160, 505.333]]
