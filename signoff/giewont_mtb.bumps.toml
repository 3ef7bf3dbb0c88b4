# written by flow/scripts/top_bumps.tcl (make top-bumps); do not edit
[power]
sources.VDD = [
  ["M9", 17.856, 21.000], ["M9", 17.856, 25.000], ["M9", 17.856, 29.000], ["M9", 24.999, 21.000], ["M9", 24.999, 25.000], ["M9", 24.999, 29.000], ["M9", 32.142, 21.000], ["M9", 32.142, 25.000], ["M9", 32.142, 29.000],
  ["M9", 17.856, 71.000], ["M9", 17.856, 75.000], ["M9", 17.856, 79.000], ["M9", 24.999, 71.000], ["M9", 24.999, 75.000], ["M9", 24.999, 79.000], ["M9", 32.142, 71.000], ["M9", 32.142, 75.000], ["M9", 32.142, 79.000],
  ["M9", 17.856, 121.000], ["M9", 17.856, 125.000], ["M9", 17.856, 129.000], ["M9", 24.999, 121.000], ["M9", 24.999, 125.000], ["M9", 24.999, 129.000], ["M9", 32.142, 121.000], ["M9", 32.142, 125.000], ["M9", 32.142, 129.000],
  ["M9", 17.856, 171.000], ["M9", 17.856, 175.000], ["M9", 17.856, 179.000], ["M9", 24.999, 171.000], ["M9", 24.999, 175.000], ["M9", 24.999, 179.000], ["M9", 32.142, 171.000], ["M9", 32.142, 175.000], ["M9", 32.142, 179.000],
  ["M9", 17.856, 221.000], ["M9", 17.856, 225.000], ["M9", 17.856, 229.000], ["M9", 24.999, 221.000], ["M9", 24.999, 225.000], ["M9", 24.999, 229.000], ["M9", 32.142, 221.000], ["M9", 32.142, 225.000], ["M9", 32.142, 229.000],
  ["M9", 67.857, 21.000], ["M9", 67.857, 25.000], ["M9", 67.857, 29.000], ["M9", 75.000, 21.000], ["M9", 75.000, 25.000], ["M9", 75.000, 29.000], ["M9", 82.143, 21.000], ["M9", 82.143, 25.000], ["M9", 82.143, 29.000],
  ["M9", 67.857, 71.000], ["M9", 67.857, 75.000], ["M9", 67.857, 79.000], ["M9", 75.000, 71.000], ["M9", 75.000, 75.000], ["M9", 75.000, 79.000], ["M9", 82.143, 71.000], ["M9", 82.143, 75.000], ["M9", 82.143, 79.000],
  ["M9", 67.857, 121.000], ["M9", 67.857, 125.000], ["M9", 67.857, 129.000], ["M9", 75.000, 121.000], ["M9", 75.000, 125.000], ["M9", 75.000, 129.000], ["M9", 82.143, 121.000], ["M9", 82.143, 125.000], ["M9", 82.143, 129.000],
  ["M9", 67.857, 171.000], ["M9", 67.857, 175.000], ["M9", 67.857, 179.000], ["M9", 75.000, 171.000], ["M9", 75.000, 175.000], ["M9", 75.000, 179.000], ["M9", 82.143, 171.000], ["M9", 82.143, 175.000], ["M9", 82.143, 179.000],
  ["M9", 67.857, 221.000], ["M9", 67.857, 225.000], ["M9", 67.857, 229.000], ["M9", 75.000, 221.000], ["M9", 75.000, 225.000], ["M9", 75.000, 229.000], ["M9", 82.143, 221.000], ["M9", 82.143, 225.000], ["M9", 82.143, 229.000],
  ["M9", 117.858, 21.000], ["M9", 117.858, 25.000], ["M9", 117.858, 29.000], ["M9", 125.001, 21.000], ["M9", 125.001, 25.000], ["M9", 125.001, 29.000], ["M9", 132.144, 21.000], ["M9", 132.144, 25.000], ["M9", 132.144, 29.000],
  ["M9", 117.858, 71.000], ["M9", 117.858, 75.000], ["M9", 117.858, 79.000], ["M9", 125.001, 71.000], ["M9", 125.001, 75.000], ["M9", 125.001, 79.000], ["M9", 132.144, 71.000], ["M9", 132.144, 75.000], ["M9", 132.144, 79.000],
  ["M9", 117.858, 121.000], ["M9", 117.858, 125.000], ["M9", 117.858, 129.000], ["M9", 125.001, 121.000], ["M9", 125.001, 125.000], ["M9", 125.001, 129.000], ["M9", 132.144, 121.000], ["M9", 132.144, 125.000], ["M9", 132.144, 129.000],
  ["M9", 117.858, 171.000], ["M9", 117.858, 175.000], ["M9", 117.858, 179.000], ["M9", 125.001, 171.000], ["M9", 125.001, 175.000], ["M9", 125.001, 179.000], ["M9", 132.144, 171.000], ["M9", 132.144, 175.000], ["M9", 132.144, 179.000],
  ["M9", 117.858, 221.000], ["M9", 117.858, 225.000], ["M9", 117.858, 229.000], ["M9", 125.001, 221.000], ["M9", 125.001, 225.000], ["M9", 125.001, 229.000], ["M9", 132.144, 221.000], ["M9", 132.144, 225.000], ["M9", 132.144, 229.000],
  ["M9", 167.859, 21.000], ["M9", 167.859, 25.000], ["M9", 167.859, 29.000], ["M9", 175.002, 21.000], ["M9", 175.002, 25.000], ["M9", 175.002, 29.000], ["M9", 182.145, 21.000], ["M9", 182.145, 25.000], ["M9", 182.145, 29.000],
  ["M9", 167.859, 71.000], ["M9", 167.859, 75.000], ["M9", 167.859, 79.000], ["M9", 175.002, 71.000], ["M9", 175.002, 75.000], ["M9", 175.002, 79.000], ["M9", 182.145, 71.000], ["M9", 182.145, 75.000], ["M9", 182.145, 79.000],
  ["M9", 167.859, 121.000], ["M9", 167.859, 125.000], ["M9", 167.859, 129.000], ["M9", 175.002, 121.000], ["M9", 175.002, 125.000], ["M9", 175.002, 129.000], ["M9", 182.145, 121.000], ["M9", 182.145, 125.000], ["M9", 182.145, 129.000],
  ["M9", 167.859, 171.000], ["M9", 167.859, 175.000], ["M9", 167.859, 179.000], ["M9", 175.002, 171.000], ["M9", 175.002, 175.000], ["M9", 175.002, 179.000], ["M9", 182.145, 171.000], ["M9", 182.145, 175.000], ["M9", 182.145, 179.000],
  ["M9", 167.859, 221.000], ["M9", 167.859, 225.000], ["M9", 167.859, 229.000], ["M9", 175.002, 221.000], ["M9", 175.002, 225.000], ["M9", 175.002, 229.000], ["M9", 182.145, 221.000], ["M9", 182.145, 225.000], ["M9", 182.145, 229.000],
  ["M9", 217.860, 21.000], ["M9", 217.860, 25.000], ["M9", 217.860, 29.000], ["M9", 225.003, 21.000], ["M9", 225.003, 25.000], ["M9", 225.003, 29.000], ["M9", 232.146, 21.000], ["M9", 232.146, 25.000], ["M9", 232.146, 29.000],
  ["M9", 217.860, 71.000], ["M9", 217.860, 75.000], ["M9", 217.860, 79.000], ["M9", 225.003, 71.000], ["M9", 225.003, 75.000], ["M9", 225.003, 79.000], ["M9", 232.146, 71.000], ["M9", 232.146, 75.000], ["M9", 232.146, 79.000],
  ["M9", 217.860, 121.000], ["M9", 217.860, 125.000], ["M9", 217.860, 129.000], ["M9", 225.003, 121.000], ["M9", 225.003, 125.000], ["M9", 225.003, 129.000], ["M9", 232.146, 121.000], ["M9", 232.146, 125.000], ["M9", 232.146, 129.000],
  ["M9", 217.860, 171.000], ["M9", 217.860, 175.000], ["M9", 217.860, 179.000], ["M9", 225.003, 171.000], ["M9", 225.003, 175.000], ["M9", 225.003, 179.000], ["M9", 232.146, 171.000], ["M9", 232.146, 175.000], ["M9", 232.146, 179.000],
  ["M9", 217.860, 221.000], ["M9", 217.860, 225.000], ["M9", 217.860, 229.000], ["M9", 225.003, 221.000], ["M9", 225.003, 225.000], ["M9", 225.003, 229.000], ["M9", 232.146, 221.000], ["M9", 232.146, 225.000], ["M9", 232.146, 229.000],
  ["M9", 267.861, 21.000], ["M9", 267.861, 25.000], ["M9", 267.861, 29.000], ["M9", 275.004, 21.000], ["M9", 275.004, 25.000], ["M9", 275.004, 29.000], ["M9", 282.147, 21.000], ["M9", 282.147, 25.000], ["M9", 282.147, 29.000],
  ["M9", 267.861, 71.000], ["M9", 267.861, 75.000], ["M9", 267.861, 79.000], ["M9", 275.004, 71.000], ["M9", 275.004, 75.000], ["M9", 275.004, 79.000], ["M9", 282.147, 71.000], ["M9", 282.147, 75.000], ["M9", 282.147, 79.000],
  ["M9", 267.861, 121.000], ["M9", 267.861, 125.000], ["M9", 267.861, 129.000], ["M9", 275.004, 121.000], ["M9", 275.004, 125.000], ["M9", 275.004, 129.000], ["M9", 282.147, 121.000], ["M9", 282.147, 125.000], ["M9", 282.147, 129.000],
  ["M9", 267.861, 171.000], ["M9", 267.861, 175.000], ["M9", 267.861, 179.000], ["M9", 275.004, 171.000], ["M9", 275.004, 175.000], ["M9", 275.004, 179.000], ["M9", 282.147, 171.000], ["M9", 282.147, 175.000], ["M9", 282.147, 179.000],
  ["M9", 267.861, 221.000], ["M9", 267.861, 225.000], ["M9", 267.861, 229.000], ["M9", 275.004, 221.000], ["M9", 275.004, 225.000], ["M9", 275.004, 229.000], ["M9", 282.147, 221.000], ["M9", 282.147, 225.000], ["M9", 282.147, 229.000],
  ["M9", 317.862, 21.000], ["M9", 317.862, 25.000], ["M9", 317.862, 29.000], ["M9", 325.005, 21.000], ["M9", 325.005, 25.000], ["M9", 325.005, 29.000], ["M9", 332.148, 21.000], ["M9", 332.148, 25.000], ["M9", 332.148, 29.000],
  ["M9", 317.862, 71.000], ["M9", 317.862, 75.000], ["M9", 317.862, 79.000], ["M9", 325.005, 71.000], ["M9", 325.005, 75.000], ["M9", 325.005, 79.000], ["M9", 332.148, 71.000], ["M9", 332.148, 75.000], ["M9", 332.148, 79.000],
  ["M9", 317.862, 121.000], ["M9", 317.862, 125.000], ["M9", 317.862, 129.000], ["M9", 325.005, 121.000], ["M9", 325.005, 125.000], ["M9", 325.005, 129.000], ["M9", 332.148, 121.000], ["M9", 332.148, 125.000], ["M9", 332.148, 129.000],
  ["M9", 317.862, 171.000], ["M9", 317.862, 175.000], ["M9", 317.862, 179.000], ["M9", 325.005, 171.000], ["M9", 325.005, 175.000], ["M9", 325.005, 179.000], ["M9", 332.148, 171.000], ["M9", 332.148, 175.000], ["M9", 332.148, 179.000],
  ["M9", 317.862, 221.000], ["M9", 317.862, 225.000], ["M9", 317.862, 229.000], ["M9", 325.005, 221.000], ["M9", 325.005, 225.000], ["M9", 325.005, 229.000], ["M9", 332.148, 221.000], ["M9", 332.148, 225.000], ["M9", 332.148, 229.000],
  ["M9", 367.863, 21.000], ["M9", 367.863, 25.000], ["M9", 367.863, 29.000], ["M9", 375.006, 21.000], ["M9", 375.006, 25.000], ["M9", 375.006, 29.000], ["M9", 382.149, 21.000], ["M9", 382.149, 25.000], ["M9", 382.149, 29.000],
  ["M9", 367.863, 71.000], ["M9", 367.863, 75.000], ["M9", 367.863, 79.000], ["M9", 375.006, 71.000], ["M9", 375.006, 75.000], ["M9", 375.006, 79.000], ["M9", 382.149, 71.000], ["M9", 382.149, 75.000], ["M9", 382.149, 79.000],
  ["M9", 367.863, 121.000], ["M9", 367.863, 125.000], ["M9", 367.863, 129.000], ["M9", 375.006, 121.000], ["M9", 375.006, 125.000], ["M9", 375.006, 129.000], ["M9", 382.149, 121.000], ["M9", 382.149, 125.000], ["M9", 382.149, 129.000],
  ["M9", 367.863, 171.000], ["M9", 367.863, 175.000], ["M9", 367.863, 179.000], ["M9", 375.006, 171.000], ["M9", 375.006, 175.000], ["M9", 375.006, 179.000], ["M9", 382.149, 171.000], ["M9", 382.149, 175.000], ["M9", 382.149, 179.000],
  ["M9", 367.863, 221.000], ["M9", 367.863, 225.000], ["M9", 367.863, 229.000], ["M9", 375.006, 221.000], ["M9", 375.006, 225.000], ["M9", 375.006, 229.000], ["M9", 382.149, 221.000], ["M9", 382.149, 225.000], ["M9", 382.149, 229.000],
  ["M9", 417.864, 21.000], ["M9", 417.864, 25.000], ["M9", 417.864, 29.000], ["M9", 425.007, 21.000], ["M9", 425.007, 25.000], ["M9", 425.007, 29.000], ["M9", 432.150, 21.000], ["M9", 432.150, 25.000], ["M9", 432.150, 29.000],
  ["M9", 417.864, 71.000], ["M9", 417.864, 75.000], ["M9", 417.864, 79.000], ["M9", 425.007, 71.000], ["M9", 425.007, 75.000], ["M9", 425.007, 79.000], ["M9", 432.150, 71.000], ["M9", 432.150, 75.000], ["M9", 432.150, 79.000],
  ["M9", 417.864, 121.000], ["M9", 417.864, 125.000], ["M9", 417.864, 129.000], ["M9", 425.007, 121.000], ["M9", 425.007, 125.000], ["M9", 425.007, 129.000], ["M9", 432.150, 121.000], ["M9", 432.150, 125.000], ["M9", 432.150, 129.000],
  ["M9", 417.864, 171.000], ["M9", 417.864, 175.000], ["M9", 417.864, 179.000], ["M9", 425.007, 171.000], ["M9", 425.007, 175.000], ["M9", 425.007, 179.000], ["M9", 432.150, 171.000], ["M9", 432.150, 175.000], ["M9", 432.150, 179.000],
  ["M9", 417.864, 221.000], ["M9", 417.864, 225.000], ["M9", 417.864, 229.000], ["M9", 425.007, 221.000], ["M9", 425.007, 225.000], ["M9", 425.007, 229.000], ["M9", 432.150, 221.000], ["M9", 432.150, 225.000], ["M9", 432.150, 229.000],
  ["M9", 467.865, 21.000], ["M9", 467.865, 25.000], ["M9", 467.865, 29.000], ["M9", 475.008, 21.000], ["M9", 475.008, 25.000], ["M9", 475.008, 29.000], ["M9", 482.151, 21.000], ["M9", 482.151, 25.000], ["M9", 482.151, 29.000],
  ["M9", 467.865, 71.000], ["M9", 467.865, 75.000], ["M9", 467.865, 79.000], ["M9", 475.008, 71.000], ["M9", 475.008, 75.000], ["M9", 475.008, 79.000], ["M9", 482.151, 71.000], ["M9", 482.151, 75.000], ["M9", 482.151, 79.000],
  ["M9", 467.865, 121.000], ["M9", 467.865, 125.000], ["M9", 467.865, 129.000], ["M9", 475.008, 121.000], ["M9", 475.008, 125.000], ["M9", 475.008, 129.000], ["M9", 482.151, 121.000], ["M9", 482.151, 125.000], ["M9", 482.151, 129.000],
  ["M9", 467.865, 171.000], ["M9", 467.865, 175.000], ["M9", 467.865, 179.000], ["M9", 475.008, 171.000], ["M9", 475.008, 175.000], ["M9", 475.008, 179.000], ["M9", 482.151, 171.000], ["M9", 482.151, 175.000], ["M9", 482.151, 179.000],
  ["M9", 467.865, 221.000], ["M9", 467.865, 225.000], ["M9", 467.865, 229.000], ["M9", 475.008, 221.000], ["M9", 475.008, 225.000], ["M9", 475.008, 229.000], ["M9", 482.151, 221.000], ["M9", 482.151, 225.000], ["M9", 482.151, 229.000],
]
sources.VSS = [
  ["M9", 42.856, 46.000], ["M9", 42.856, 50.000], ["M9", 42.856, 54.000], ["M9", 49.999, 46.000], ["M9", 49.999, 50.000], ["M9", 49.999, 54.000], ["M9", 57.142, 46.000], ["M9", 57.142, 50.000], ["M9", 57.142, 54.000],
  ["M9", 42.856, 96.000], ["M9", 42.856, 100.000], ["M9", 42.856, 104.000], ["M9", 49.999, 96.000], ["M9", 49.999, 100.000], ["M9", 49.999, 104.000], ["M9", 57.142, 96.000], ["M9", 57.142, 100.000], ["M9", 57.142, 104.000],
  ["M9", 42.856, 146.000], ["M9", 42.856, 150.000], ["M9", 42.856, 154.000], ["M9", 49.999, 146.000], ["M9", 49.999, 150.000], ["M9", 49.999, 154.000], ["M9", 57.142, 146.000], ["M9", 57.142, 150.000], ["M9", 57.142, 154.000],
  ["M9", 42.856, 196.000], ["M9", 42.856, 200.000], ["M9", 42.856, 204.000], ["M9", 49.999, 196.000], ["M9", 49.999, 200.000], ["M9", 49.999, 204.000], ["M9", 57.142, 196.000], ["M9", 57.142, 200.000], ["M9", 57.142, 204.000],
  ["M9", 92.857, 46.000], ["M9", 92.857, 50.000], ["M9", 92.857, 54.000], ["M9", 100.000, 46.000], ["M9", 100.000, 50.000], ["M9", 100.000, 54.000], ["M9", 107.143, 46.000], ["M9", 107.143, 50.000], ["M9", 107.143, 54.000],
  ["M9", 92.857, 96.000], ["M9", 92.857, 100.000], ["M9", 92.857, 104.000], ["M9", 100.000, 96.000], ["M9", 100.000, 100.000], ["M9", 100.000, 104.000], ["M9", 107.143, 96.000], ["M9", 107.143, 100.000], ["M9", 107.143, 104.000],
  ["M9", 92.857, 146.000], ["M9", 92.857, 150.000], ["M9", 92.857, 154.000], ["M9", 100.000, 146.000], ["M9", 100.000, 150.000], ["M9", 100.000, 154.000], ["M9", 107.143, 146.000], ["M9", 107.143, 150.000], ["M9", 107.143, 154.000],
  ["M9", 92.857, 196.000], ["M9", 92.857, 200.000], ["M9", 92.857, 204.000], ["M9", 100.000, 196.000], ["M9", 100.000, 200.000], ["M9", 100.000, 204.000], ["M9", 107.143, 196.000], ["M9", 107.143, 200.000], ["M9", 107.143, 204.000],
  ["M9", 142.858, 46.000], ["M9", 142.858, 50.000], ["M9", 142.858, 54.000], ["M9", 150.001, 46.000], ["M9", 150.001, 50.000], ["M9", 150.001, 54.000], ["M9", 157.144, 46.000], ["M9", 157.144, 50.000], ["M9", 157.144, 54.000],
  ["M9", 142.858, 96.000], ["M9", 142.858, 100.000], ["M9", 142.858, 104.000], ["M9", 150.001, 96.000], ["M9", 150.001, 100.000], ["M9", 150.001, 104.000], ["M9", 157.144, 96.000], ["M9", 157.144, 100.000], ["M9", 157.144, 104.000],
  ["M9", 142.858, 146.000], ["M9", 142.858, 150.000], ["M9", 142.858, 154.000], ["M9", 150.001, 146.000], ["M9", 150.001, 150.000], ["M9", 150.001, 154.000], ["M9", 157.144, 146.000], ["M9", 157.144, 150.000], ["M9", 157.144, 154.000],
  ["M9", 142.858, 196.000], ["M9", 142.858, 200.000], ["M9", 142.858, 204.000], ["M9", 150.001, 196.000], ["M9", 150.001, 200.000], ["M9", 150.001, 204.000], ["M9", 157.144, 196.000], ["M9", 157.144, 200.000], ["M9", 157.144, 204.000],
  ["M9", 192.859, 46.000], ["M9", 192.859, 50.000], ["M9", 192.859, 54.000], ["M9", 200.002, 46.000], ["M9", 200.002, 50.000], ["M9", 200.002, 54.000], ["M9", 207.145, 46.000], ["M9", 207.145, 50.000], ["M9", 207.145, 54.000],
  ["M9", 192.859, 96.000], ["M9", 192.859, 100.000], ["M9", 192.859, 104.000], ["M9", 200.002, 96.000], ["M9", 200.002, 100.000], ["M9", 200.002, 104.000], ["M9", 207.145, 96.000], ["M9", 207.145, 100.000], ["M9", 207.145, 104.000],
  ["M9", 192.859, 146.000], ["M9", 192.859, 150.000], ["M9", 192.859, 154.000], ["M9", 200.002, 146.000], ["M9", 200.002, 150.000], ["M9", 200.002, 154.000], ["M9", 207.145, 146.000], ["M9", 207.145, 150.000], ["M9", 207.145, 154.000],
  ["M9", 192.859, 196.000], ["M9", 192.859, 200.000], ["M9", 192.859, 204.000], ["M9", 200.002, 196.000], ["M9", 200.002, 200.000], ["M9", 200.002, 204.000], ["M9", 207.145, 196.000], ["M9", 207.145, 200.000], ["M9", 207.145, 204.000],
  ["M9", 242.860, 46.000], ["M9", 242.860, 50.000], ["M9", 242.860, 54.000], ["M9", 250.003, 46.000], ["M9", 250.003, 50.000], ["M9", 250.003, 54.000], ["M9", 257.146, 46.000], ["M9", 257.146, 50.000], ["M9", 257.146, 54.000],
  ["M9", 242.860, 96.000], ["M9", 242.860, 100.000], ["M9", 242.860, 104.000], ["M9", 250.003, 96.000], ["M9", 250.003, 100.000], ["M9", 250.003, 104.000], ["M9", 257.146, 96.000], ["M9", 257.146, 100.000], ["M9", 257.146, 104.000],
  ["M9", 242.860, 146.000], ["M9", 242.860, 150.000], ["M9", 242.860, 154.000], ["M9", 250.003, 146.000], ["M9", 250.003, 150.000], ["M9", 250.003, 154.000], ["M9", 257.146, 146.000], ["M9", 257.146, 150.000], ["M9", 257.146, 154.000],
  ["M9", 242.860, 196.000], ["M9", 242.860, 200.000], ["M9", 242.860, 204.000], ["M9", 250.003, 196.000], ["M9", 250.003, 200.000], ["M9", 250.003, 204.000], ["M9", 257.146, 196.000], ["M9", 257.146, 200.000], ["M9", 257.146, 204.000],
  ["M9", 292.861, 46.000], ["M9", 292.861, 50.000], ["M9", 292.861, 54.000], ["M9", 300.004, 46.000], ["M9", 300.004, 50.000], ["M9", 300.004, 54.000], ["M9", 307.147, 46.000], ["M9", 307.147, 50.000], ["M9", 307.147, 54.000],
  ["M9", 292.861, 96.000], ["M9", 292.861, 100.000], ["M9", 292.861, 104.000], ["M9", 300.004, 96.000], ["M9", 300.004, 100.000], ["M9", 300.004, 104.000], ["M9", 307.147, 96.000], ["M9", 307.147, 100.000], ["M9", 307.147, 104.000],
  ["M9", 292.861, 146.000], ["M9", 292.861, 150.000], ["M9", 292.861, 154.000], ["M9", 300.004, 146.000], ["M9", 300.004, 150.000], ["M9", 300.004, 154.000], ["M9", 307.147, 146.000], ["M9", 307.147, 150.000], ["M9", 307.147, 154.000],
  ["M9", 292.861, 196.000], ["M9", 292.861, 200.000], ["M9", 292.861, 204.000], ["M9", 300.004, 196.000], ["M9", 300.004, 200.000], ["M9", 300.004, 204.000], ["M9", 307.147, 196.000], ["M9", 307.147, 200.000], ["M9", 307.147, 204.000],
  ["M9", 342.862, 46.000], ["M9", 342.862, 50.000], ["M9", 342.862, 54.000], ["M9", 350.005, 46.000], ["M9", 350.005, 50.000], ["M9", 350.005, 54.000], ["M9", 357.148, 46.000], ["M9", 357.148, 50.000], ["M9", 357.148, 54.000],
  ["M9", 342.862, 96.000], ["M9", 342.862, 100.000], ["M9", 342.862, 104.000], ["M9", 350.005, 96.000], ["M9", 350.005, 100.000], ["M9", 350.005, 104.000], ["M9", 357.148, 96.000], ["M9", 357.148, 100.000], ["M9", 357.148, 104.000],
  ["M9", 342.862, 146.000], ["M9", 342.862, 150.000], ["M9", 342.862, 154.000], ["M9", 350.005, 146.000], ["M9", 350.005, 150.000], ["M9", 350.005, 154.000], ["M9", 357.148, 146.000], ["M9", 357.148, 150.000], ["M9", 357.148, 154.000],
  ["M9", 342.862, 196.000], ["M9", 342.862, 200.000], ["M9", 342.862, 204.000], ["M9", 350.005, 196.000], ["M9", 350.005, 200.000], ["M9", 350.005, 204.000], ["M9", 357.148, 196.000], ["M9", 357.148, 200.000], ["M9", 357.148, 204.000],
  ["M9", 392.863, 46.000], ["M9", 392.863, 50.000], ["M9", 392.863, 54.000], ["M9", 400.006, 46.000], ["M9", 400.006, 50.000], ["M9", 400.006, 54.000], ["M9", 407.149, 46.000], ["M9", 407.149, 50.000], ["M9", 407.149, 54.000],
  ["M9", 392.863, 96.000], ["M9", 392.863, 100.000], ["M9", 392.863, 104.000], ["M9", 400.006, 96.000], ["M9", 400.006, 100.000], ["M9", 400.006, 104.000], ["M9", 407.149, 96.000], ["M9", 407.149, 100.000], ["M9", 407.149, 104.000],
  ["M9", 392.863, 146.000], ["M9", 392.863, 150.000], ["M9", 392.863, 154.000], ["M9", 400.006, 146.000], ["M9", 400.006, 150.000], ["M9", 400.006, 154.000], ["M9", 407.149, 146.000], ["M9", 407.149, 150.000], ["M9", 407.149, 154.000],
  ["M9", 392.863, 196.000], ["M9", 392.863, 200.000], ["M9", 392.863, 204.000], ["M9", 400.006, 196.000], ["M9", 400.006, 200.000], ["M9", 400.006, 204.000], ["M9", 407.149, 196.000], ["M9", 407.149, 200.000], ["M9", 407.149, 204.000],
  ["M9", 442.864, 46.000], ["M9", 442.864, 50.000], ["M9", 442.864, 54.000], ["M9", 450.007, 46.000], ["M9", 450.007, 50.000], ["M9", 450.007, 54.000], ["M9", 457.150, 46.000], ["M9", 457.150, 50.000], ["M9", 457.150, 54.000],
  ["M9", 442.864, 96.000], ["M9", 442.864, 100.000], ["M9", 442.864, 104.000], ["M9", 450.007, 96.000], ["M9", 450.007, 100.000], ["M9", 450.007, 104.000], ["M9", 457.150, 96.000], ["M9", 457.150, 100.000], ["M9", 457.150, 104.000],
  ["M9", 442.864, 146.000], ["M9", 442.864, 150.000], ["M9", 442.864, 154.000], ["M9", 450.007, 146.000], ["M9", 450.007, 150.000], ["M9", 450.007, 154.000], ["M9", 457.150, 146.000], ["M9", 457.150, 150.000], ["M9", 457.150, 154.000],
  ["M9", 442.864, 196.000], ["M9", 442.864, 200.000], ["M9", 442.864, 204.000], ["M9", 450.007, 196.000], ["M9", 450.007, 200.000], ["M9", 450.007, 204.000], ["M9", 457.150, 196.000], ["M9", 457.150, 200.000], ["M9", 457.150, 204.000],
]
