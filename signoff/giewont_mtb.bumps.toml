# written by flow/scripts/top_bumps.tcl (make top-bumps); do not edit
[power]
sources.VDD = [
  ["M9", 3.486, 7.565], ["M9", 3.486, 11.565], ["M9", 3.486, 15.565], ["M9", 10.629, 7.565], ["M9", 10.629, 11.565], ["M9", 10.629, 15.565], ["M9", 17.772, 7.565], ["M9", 17.772, 11.565], ["M9", 17.772, 15.565],
  ["M9", 3.486, 57.565], ["M9", 3.486, 61.565], ["M9", 3.486, 65.565], ["M9", 10.629, 57.565], ["M9", 10.629, 61.565], ["M9", 10.629, 65.565], ["M9", 17.772, 57.565], ["M9", 17.772, 61.565], ["M9", 17.772, 65.565],
  ["M9", 3.486, 107.565], ["M9", 3.486, 111.565], ["M9", 3.486, 115.565], ["M9", 10.629, 107.565], ["M9", 10.629, 111.565], ["M9", 10.629, 115.565], ["M9", 17.772, 107.565], ["M9", 17.772, 111.565], ["M9", 17.772, 115.565],
  ["M9", 3.486, 157.565], ["M9", 3.486, 161.565], ["M9", 3.486, 165.565], ["M9", 10.629, 157.565], ["M9", 10.629, 161.565], ["M9", 10.629, 165.565], ["M9", 17.772, 157.565], ["M9", 17.772, 161.565], ["M9", 17.772, 165.565],
  ["M9", 3.486, 207.565], ["M9", 3.486, 211.565], ["M9", 3.486, 215.565], ["M9", 10.629, 207.565], ["M9", 10.629, 211.565], ["M9", 10.629, 215.565], ["M9", 17.772, 207.565], ["M9", 17.772, 211.565], ["M9", 17.772, 215.565],
  ["M9", 53.487, 7.565], ["M9", 53.487, 11.565], ["M9", 53.487, 15.565], ["M9", 60.630, 7.565], ["M9", 60.630, 11.565], ["M9", 60.630, 15.565], ["M9", 67.773, 7.565], ["M9", 67.773, 11.565], ["M9", 67.773, 15.565],
  ["M9", 53.487, 57.565], ["M9", 53.487, 61.565], ["M9", 53.487, 65.565], ["M9", 60.630, 57.565], ["M9", 60.630, 61.565], ["M9", 60.630, 65.565], ["M9", 67.773, 57.565], ["M9", 67.773, 61.565], ["M9", 67.773, 65.565],
  ["M9", 53.487, 107.565], ["M9", 53.487, 111.565], ["M9", 53.487, 115.565], ["M9", 60.630, 107.565], ["M9", 60.630, 111.565], ["M9", 60.630, 115.565], ["M9", 67.773, 107.565], ["M9", 67.773, 111.565], ["M9", 67.773, 115.565],
  ["M9", 53.487, 157.565], ["M9", 53.487, 161.565], ["M9", 53.487, 165.565], ["M9", 60.630, 157.565], ["M9", 60.630, 161.565], ["M9", 60.630, 165.565], ["M9", 67.773, 157.565], ["M9", 67.773, 161.565], ["M9", 67.773, 165.565],
  ["M9", 53.487, 207.565], ["M9", 53.487, 211.565], ["M9", 53.487, 215.565], ["M9", 60.630, 207.565], ["M9", 60.630, 211.565], ["M9", 60.630, 215.565], ["M9", 67.773, 207.565], ["M9", 67.773, 211.565], ["M9", 67.773, 215.565],
  ["M9", 103.488, 7.565], ["M9", 103.488, 11.565], ["M9", 103.488, 15.565], ["M9", 110.631, 7.565], ["M9", 110.631, 11.565], ["M9", 110.631, 15.565], ["M9", 117.774, 7.565], ["M9", 117.774, 11.565], ["M9", 117.774, 15.565],
  ["M9", 103.488, 57.565], ["M9", 103.488, 61.565], ["M9", 103.488, 65.565], ["M9", 110.631, 57.565], ["M9", 110.631, 61.565], ["M9", 110.631, 65.565], ["M9", 117.774, 57.565], ["M9", 117.774, 61.565], ["M9", 117.774, 65.565],
  ["M9", 103.488, 107.565], ["M9", 103.488, 111.565], ["M9", 103.488, 115.565], ["M9", 110.631, 107.565], ["M9", 110.631, 111.565], ["M9", 110.631, 115.565], ["M9", 117.774, 107.565], ["M9", 117.774, 111.565], ["M9", 117.774, 115.565],
  ["M9", 103.488, 157.565], ["M9", 103.488, 161.565], ["M9", 103.488, 165.565], ["M9", 110.631, 157.565], ["M9", 110.631, 161.565], ["M9", 110.631, 165.565], ["M9", 117.774, 157.565], ["M9", 117.774, 161.565], ["M9", 117.774, 165.565],
  ["M9", 103.488, 207.565], ["M9", 103.488, 211.565], ["M9", 103.488, 215.565], ["M9", 110.631, 207.565], ["M9", 110.631, 211.565], ["M9", 110.631, 215.565], ["M9", 117.774, 207.565], ["M9", 117.774, 211.565], ["M9", 117.774, 215.565],
  ["M9", 153.489, 7.565], ["M9", 153.489, 11.565], ["M9", 153.489, 15.565], ["M9", 160.632, 7.565], ["M9", 160.632, 11.565], ["M9", 160.632, 15.565], ["M9", 167.775, 7.565], ["M9", 167.775, 11.565], ["M9", 167.775, 15.565],
  ["M9", 153.489, 57.565], ["M9", 153.489, 61.565], ["M9", 153.489, 65.565], ["M9", 160.632, 57.565], ["M9", 160.632, 61.565], ["M9", 160.632, 65.565], ["M9", 167.775, 57.565], ["M9", 167.775, 61.565], ["M9", 167.775, 65.565],
  ["M9", 153.489, 107.565], ["M9", 153.489, 111.565], ["M9", 153.489, 115.565], ["M9", 160.632, 107.565], ["M9", 160.632, 111.565], ["M9", 160.632, 115.565], ["M9", 167.775, 107.565], ["M9", 167.775, 111.565], ["M9", 167.775, 115.565],
  ["M9", 153.489, 157.565], ["M9", 153.489, 161.565], ["M9", 153.489, 165.565], ["M9", 160.632, 157.565], ["M9", 160.632, 161.565], ["M9", 160.632, 165.565], ["M9", 167.775, 157.565], ["M9", 167.775, 161.565], ["M9", 167.775, 165.565],
  ["M9", 153.489, 207.565], ["M9", 153.489, 211.565], ["M9", 153.489, 215.565], ["M9", 160.632, 207.565], ["M9", 160.632, 211.565], ["M9", 160.632, 215.565], ["M9", 167.775, 207.565], ["M9", 167.775, 211.565], ["M9", 167.775, 215.565],
  ["M9", 203.490, 7.565], ["M9", 203.490, 11.565], ["M9", 203.490, 15.565], ["M9", 210.633, 7.565], ["M9", 210.633, 11.565], ["M9", 210.633, 15.565], ["M9", 217.776, 7.565], ["M9", 217.776, 11.565], ["M9", 217.776, 15.565],
  ["M9", 203.490, 57.565], ["M9", 203.490, 61.565], ["M9", 203.490, 65.565], ["M9", 210.633, 57.565], ["M9", 210.633, 61.565], ["M9", 210.633, 65.565], ["M9", 217.776, 57.565], ["M9", 217.776, 61.565], ["M9", 217.776, 65.565],
  ["M9", 203.490, 107.565], ["M9", 203.490, 111.565], ["M9", 203.490, 115.565], ["M9", 210.633, 107.565], ["M9", 210.633, 111.565], ["M9", 210.633, 115.565], ["M9", 217.776, 107.565], ["M9", 217.776, 111.565], ["M9", 217.776, 115.565],
  ["M9", 203.490, 157.565], ["M9", 203.490, 161.565], ["M9", 203.490, 165.565], ["M9", 210.633, 157.565], ["M9", 210.633, 161.565], ["M9", 210.633, 165.565], ["M9", 217.776, 157.565], ["M9", 217.776, 161.565], ["M9", 217.776, 165.565],
  ["M9", 203.490, 207.565], ["M9", 203.490, 211.565], ["M9", 203.490, 215.565], ["M9", 210.633, 207.565], ["M9", 210.633, 211.565], ["M9", 210.633, 215.565], ["M9", 217.776, 207.565], ["M9", 217.776, 211.565], ["M9", 217.776, 215.565],
  ["M9", 253.491, 7.565], ["M9", 253.491, 11.565], ["M9", 253.491, 15.565], ["M9", 260.634, 7.565], ["M9", 260.634, 11.565], ["M9", 260.634, 15.565], ["M9", 267.777, 7.565], ["M9", 267.777, 11.565], ["M9", 267.777, 15.565],
  ["M9", 253.491, 57.565], ["M9", 253.491, 61.565], ["M9", 253.491, 65.565], ["M9", 260.634, 57.565], ["M9", 260.634, 61.565], ["M9", 260.634, 65.565], ["M9", 267.777, 57.565], ["M9", 267.777, 61.565], ["M9", 267.777, 65.565],
  ["M9", 253.491, 107.565], ["M9", 253.491, 111.565], ["M9", 253.491, 115.565], ["M9", 260.634, 107.565], ["M9", 260.634, 111.565], ["M9", 260.634, 115.565], ["M9", 267.777, 107.565], ["M9", 267.777, 111.565], ["M9", 267.777, 115.565],
  ["M9", 253.491, 157.565], ["M9", 253.491, 161.565], ["M9", 253.491, 165.565], ["M9", 260.634, 157.565], ["M9", 260.634, 161.565], ["M9", 260.634, 165.565], ["M9", 267.777, 157.565], ["M9", 267.777, 161.565], ["M9", 267.777, 165.565],
  ["M9", 253.491, 207.565], ["M9", 253.491, 211.565], ["M9", 253.491, 215.565], ["M9", 260.634, 207.565], ["M9", 260.634, 211.565], ["M9", 260.634, 215.565], ["M9", 267.777, 207.565], ["M9", 267.777, 211.565], ["M9", 267.777, 215.565],
  ["M9", 303.492, 7.565], ["M9", 303.492, 11.565], ["M9", 303.492, 15.565], ["M9", 310.635, 7.565], ["M9", 310.635, 11.565], ["M9", 310.635, 15.565], ["M9", 317.778, 7.565], ["M9", 317.778, 11.565], ["M9", 317.778, 15.565],
  ["M9", 303.492, 57.565], ["M9", 303.492, 61.565], ["M9", 303.492, 65.565], ["M9", 310.635, 57.565], ["M9", 310.635, 61.565], ["M9", 310.635, 65.565], ["M9", 317.778, 57.565], ["M9", 317.778, 61.565], ["M9", 317.778, 65.565],
  ["M9", 303.492, 107.565], ["M9", 303.492, 111.565], ["M9", 303.492, 115.565], ["M9", 310.635, 107.565], ["M9", 310.635, 111.565], ["M9", 310.635, 115.565], ["M9", 317.778, 107.565], ["M9", 317.778, 111.565], ["M9", 317.778, 115.565],
  ["M9", 303.492, 157.565], ["M9", 303.492, 161.565], ["M9", 303.492, 165.565], ["M9", 310.635, 157.565], ["M9", 310.635, 161.565], ["M9", 310.635, 165.565], ["M9", 317.778, 157.565], ["M9", 317.778, 161.565], ["M9", 317.778, 165.565],
  ["M9", 303.492, 207.565], ["M9", 303.492, 211.565], ["M9", 303.492, 215.565], ["M9", 310.635, 207.565], ["M9", 310.635, 211.565], ["M9", 310.635, 215.565], ["M9", 317.778, 207.565], ["M9", 317.778, 211.565], ["M9", 317.778, 215.565],
  ["M9", 353.493, 7.565], ["M9", 353.493, 11.565], ["M9", 353.493, 15.565], ["M9", 360.636, 7.565], ["M9", 360.636, 11.565], ["M9", 360.636, 15.565], ["M9", 367.779, 7.565], ["M9", 367.779, 11.565], ["M9", 367.779, 15.565],
  ["M9", 353.493, 57.565], ["M9", 353.493, 61.565], ["M9", 353.493, 65.565], ["M9", 360.636, 57.565], ["M9", 360.636, 61.565], ["M9", 360.636, 65.565], ["M9", 367.779, 57.565], ["M9", 367.779, 61.565], ["M9", 367.779, 65.565],
  ["M9", 353.493, 107.565], ["M9", 353.493, 111.565], ["M9", 353.493, 115.565], ["M9", 360.636, 107.565], ["M9", 360.636, 111.565], ["M9", 360.636, 115.565], ["M9", 367.779, 107.565], ["M9", 367.779, 111.565], ["M9", 367.779, 115.565],
  ["M9", 353.493, 157.565], ["M9", 353.493, 161.565], ["M9", 353.493, 165.565], ["M9", 360.636, 157.565], ["M9", 360.636, 161.565], ["M9", 360.636, 165.565], ["M9", 367.779, 157.565], ["M9", 367.779, 161.565], ["M9", 367.779, 165.565],
  ["M9", 353.493, 207.565], ["M9", 353.493, 211.565], ["M9", 353.493, 215.565], ["M9", 360.636, 207.565], ["M9", 360.636, 211.565], ["M9", 360.636, 215.565], ["M9", 367.779, 207.565], ["M9", 367.779, 211.565], ["M9", 367.779, 215.565],
  ["M9", 403.494, 7.565], ["M9", 403.494, 11.565], ["M9", 403.494, 15.565], ["M9", 410.637, 7.565], ["M9", 410.637, 11.565], ["M9", 410.637, 15.565], ["M9", 417.780, 7.565], ["M9", 417.780, 11.565], ["M9", 417.780, 15.565],
  ["M9", 403.494, 57.565], ["M9", 403.494, 61.565], ["M9", 403.494, 65.565], ["M9", 410.637, 57.565], ["M9", 410.637, 61.565], ["M9", 410.637, 65.565], ["M9", 417.780, 57.565], ["M9", 417.780, 61.565], ["M9", 417.780, 65.565],
  ["M9", 403.494, 107.565], ["M9", 403.494, 111.565], ["M9", 403.494, 115.565], ["M9", 410.637, 107.565], ["M9", 410.637, 111.565], ["M9", 410.637, 115.565], ["M9", 417.780, 107.565], ["M9", 417.780, 111.565], ["M9", 417.780, 115.565],
  ["M9", 403.494, 157.565], ["M9", 403.494, 161.565], ["M9", 403.494, 165.565], ["M9", 410.637, 157.565], ["M9", 410.637, 161.565], ["M9", 410.637, 165.565], ["M9", 417.780, 157.565], ["M9", 417.780, 161.565], ["M9", 417.780, 165.565],
  ["M9", 403.494, 207.565], ["M9", 403.494, 211.565], ["M9", 403.494, 215.565], ["M9", 410.637, 207.565], ["M9", 410.637, 211.565], ["M9", 410.637, 215.565], ["M9", 417.780, 207.565], ["M9", 417.780, 211.565], ["M9", 417.780, 215.565],
  ["M9", 453.495, 7.565], ["M9", 453.495, 11.565], ["M9", 453.495, 15.565], ["M9", 460.638, 7.565], ["M9", 460.638, 11.565], ["M9", 460.638, 15.565], ["M9", 467.781, 7.565], ["M9", 467.781, 11.565], ["M9", 467.781, 15.565],
  ["M9", 453.495, 57.565], ["M9", 453.495, 61.565], ["M9", 453.495, 65.565], ["M9", 460.638, 57.565], ["M9", 460.638, 61.565], ["M9", 460.638, 65.565], ["M9", 467.781, 57.565], ["M9", 467.781, 61.565], ["M9", 467.781, 65.565],
  ["M9", 453.495, 107.565], ["M9", 453.495, 111.565], ["M9", 453.495, 115.565], ["M9", 460.638, 107.565], ["M9", 460.638, 111.565], ["M9", 460.638, 115.565], ["M9", 467.781, 107.565], ["M9", 467.781, 111.565], ["M9", 467.781, 115.565],
  ["M9", 453.495, 157.565], ["M9", 453.495, 161.565], ["M9", 453.495, 165.565], ["M9", 460.638, 157.565], ["M9", 460.638, 161.565], ["M9", 460.638, 165.565], ["M9", 467.781, 157.565], ["M9", 467.781, 161.565], ["M9", 467.781, 165.565],
  ["M9", 453.495, 207.565], ["M9", 453.495, 211.565], ["M9", 453.495, 215.565], ["M9", 460.638, 207.565], ["M9", 460.638, 211.565], ["M9", 460.638, 215.565], ["M9", 467.781, 207.565], ["M9", 467.781, 211.565], ["M9", 467.781, 215.565],
]
sources.VSS = [
  ["M9", 28.486, 32.565], ["M9", 28.486, 36.565], ["M9", 28.486, 40.565], ["M9", 35.629, 32.565], ["M9", 35.629, 36.565], ["M9", 35.629, 40.565], ["M9", 42.772, 32.565], ["M9", 42.772, 36.565], ["M9", 42.772, 40.565],
  ["M9", 28.486, 82.565], ["M9", 28.486, 86.565], ["M9", 28.486, 90.565], ["M9", 35.629, 82.565], ["M9", 35.629, 86.565], ["M9", 35.629, 90.565], ["M9", 42.772, 82.565], ["M9", 42.772, 86.565], ["M9", 42.772, 90.565],
  ["M9", 28.486, 132.565], ["M9", 28.486, 136.565], ["M9", 28.486, 140.565], ["M9", 35.629, 132.565], ["M9", 35.629, 136.565], ["M9", 35.629, 140.565], ["M9", 42.772, 132.565], ["M9", 42.772, 136.565], ["M9", 42.772, 140.565],
  ["M9", 28.486, 182.565], ["M9", 28.486, 186.565], ["M9", 28.486, 190.565], ["M9", 35.629, 182.565], ["M9", 35.629, 186.565], ["M9", 35.629, 190.565], ["M9", 42.772, 182.565], ["M9", 42.772, 186.565], ["M9", 42.772, 190.565],
  ["M9", 28.486, 232.565], ["M9", 28.486, 236.565], ["M9", 28.486, 240.565], ["M9", 35.629, 232.565], ["M9", 35.629, 236.565], ["M9", 35.629, 240.565], ["M9", 42.772, 232.565], ["M9", 42.772, 236.565], ["M9", 42.772, 240.565],
  ["M9", 78.487, 32.565], ["M9", 78.487, 36.565], ["M9", 78.487, 40.565], ["M9", 85.630, 32.565], ["M9", 85.630, 36.565], ["M9", 85.630, 40.565], ["M9", 92.773, 32.565], ["M9", 92.773, 36.565], ["M9", 92.773, 40.565],
  ["M9", 78.487, 82.565], ["M9", 78.487, 86.565], ["M9", 78.487, 90.565], ["M9", 85.630, 82.565], ["M9", 85.630, 86.565], ["M9", 85.630, 90.565], ["M9", 92.773, 82.565], ["M9", 92.773, 86.565], ["M9", 92.773, 90.565],
  ["M9", 78.487, 132.565], ["M9", 78.487, 136.565], ["M9", 78.487, 140.565], ["M9", 85.630, 132.565], ["M9", 85.630, 136.565], ["M9", 85.630, 140.565], ["M9", 92.773, 132.565], ["M9", 92.773, 136.565], ["M9", 92.773, 140.565],
  ["M9", 78.487, 182.565], ["M9", 78.487, 186.565], ["M9", 78.487, 190.565], ["M9", 85.630, 182.565], ["M9", 85.630, 186.565], ["M9", 85.630, 190.565], ["M9", 92.773, 182.565], ["M9", 92.773, 186.565], ["M9", 92.773, 190.565],
  ["M9", 78.487, 232.565], ["M9", 78.487, 236.565], ["M9", 78.487, 240.565], ["M9", 85.630, 232.565], ["M9", 85.630, 236.565], ["M9", 85.630, 240.565], ["M9", 92.773, 232.565], ["M9", 92.773, 236.565], ["M9", 92.773, 240.565],
  ["M9", 128.488, 32.565], ["M9", 128.488, 36.565], ["M9", 128.488, 40.565], ["M9", 135.631, 32.565], ["M9", 135.631, 36.565], ["M9", 135.631, 40.565], ["M9", 142.774, 32.565], ["M9", 142.774, 36.565], ["M9", 142.774, 40.565],
  ["M9", 128.488, 82.565], ["M9", 128.488, 86.565], ["M9", 128.488, 90.565], ["M9", 135.631, 82.565], ["M9", 135.631, 86.565], ["M9", 135.631, 90.565], ["M9", 142.774, 82.565], ["M9", 142.774, 86.565], ["M9", 142.774, 90.565],
  ["M9", 128.488, 132.565], ["M9", 128.488, 136.565], ["M9", 128.488, 140.565], ["M9", 135.631, 132.565], ["M9", 135.631, 136.565], ["M9", 135.631, 140.565], ["M9", 142.774, 132.565], ["M9", 142.774, 136.565], ["M9", 142.774, 140.565],
  ["M9", 128.488, 182.565], ["M9", 128.488, 186.565], ["M9", 128.488, 190.565], ["M9", 135.631, 182.565], ["M9", 135.631, 186.565], ["M9", 135.631, 190.565], ["M9", 142.774, 182.565], ["M9", 142.774, 186.565], ["M9", 142.774, 190.565],
  ["M9", 128.488, 232.565], ["M9", 128.488, 236.565], ["M9", 128.488, 240.565], ["M9", 135.631, 232.565], ["M9", 135.631, 236.565], ["M9", 135.631, 240.565], ["M9", 142.774, 232.565], ["M9", 142.774, 236.565], ["M9", 142.774, 240.565],
  ["M9", 178.489, 32.565], ["M9", 178.489, 36.565], ["M9", 178.489, 40.565], ["M9", 185.632, 32.565], ["M9", 185.632, 36.565], ["M9", 185.632, 40.565], ["M9", 192.775, 32.565], ["M9", 192.775, 36.565], ["M9", 192.775, 40.565],
  ["M9", 178.489, 82.565], ["M9", 178.489, 86.565], ["M9", 178.489, 90.565], ["M9", 185.632, 82.565], ["M9", 185.632, 86.565], ["M9", 185.632, 90.565], ["M9", 192.775, 82.565], ["M9", 192.775, 86.565], ["M9", 192.775, 90.565],
  ["M9", 178.489, 132.565], ["M9", 178.489, 136.565], ["M9", 178.489, 140.565], ["M9", 185.632, 132.565], ["M9", 185.632, 136.565], ["M9", 185.632, 140.565], ["M9", 192.775, 132.565], ["M9", 192.775, 136.565], ["M9", 192.775, 140.565],
  ["M9", 178.489, 182.565], ["M9", 178.489, 186.565], ["M9", 178.489, 190.565], ["M9", 185.632, 182.565], ["M9", 185.632, 186.565], ["M9", 185.632, 190.565], ["M9", 192.775, 182.565], ["M9", 192.775, 186.565], ["M9", 192.775, 190.565],
  ["M9", 178.489, 232.565], ["M9", 178.489, 236.565], ["M9", 178.489, 240.565], ["M9", 185.632, 232.565], ["M9", 185.632, 236.565], ["M9", 185.632, 240.565], ["M9", 192.775, 232.565], ["M9", 192.775, 236.565], ["M9", 192.775, 240.565],
  ["M9", 228.490, 32.565], ["M9", 228.490, 36.565], ["M9", 228.490, 40.565], ["M9", 235.633, 32.565], ["M9", 235.633, 36.565], ["M9", 235.633, 40.565], ["M9", 242.776, 32.565], ["M9", 242.776, 36.565], ["M9", 242.776, 40.565],
  ["M9", 228.490, 82.565], ["M9", 228.490, 86.565], ["M9", 228.490, 90.565], ["M9", 235.633, 82.565], ["M9", 235.633, 86.565], ["M9", 235.633, 90.565], ["M9", 242.776, 82.565], ["M9", 242.776, 86.565], ["M9", 242.776, 90.565],
  ["M9", 228.490, 132.565], ["M9", 228.490, 136.565], ["M9", 228.490, 140.565], ["M9", 235.633, 132.565], ["M9", 235.633, 136.565], ["M9", 235.633, 140.565], ["M9", 242.776, 132.565], ["M9", 242.776, 136.565], ["M9", 242.776, 140.565],
  ["M9", 228.490, 182.565], ["M9", 228.490, 186.565], ["M9", 228.490, 190.565], ["M9", 235.633, 182.565], ["M9", 235.633, 186.565], ["M9", 235.633, 190.565], ["M9", 242.776, 182.565], ["M9", 242.776, 186.565], ["M9", 242.776, 190.565],
  ["M9", 228.490, 232.565], ["M9", 228.490, 236.565], ["M9", 228.490, 240.565], ["M9", 235.633, 232.565], ["M9", 235.633, 236.565], ["M9", 235.633, 240.565], ["M9", 242.776, 232.565], ["M9", 242.776, 236.565], ["M9", 242.776, 240.565],
  ["M9", 278.491, 32.565], ["M9", 278.491, 36.565], ["M9", 278.491, 40.565], ["M9", 285.634, 32.565], ["M9", 285.634, 36.565], ["M9", 285.634, 40.565], ["M9", 292.777, 32.565], ["M9", 292.777, 36.565], ["M9", 292.777, 40.565],
  ["M9", 278.491, 82.565], ["M9", 278.491, 86.565], ["M9", 278.491, 90.565], ["M9", 285.634, 82.565], ["M9", 285.634, 86.565], ["M9", 285.634, 90.565], ["M9", 292.777, 82.565], ["M9", 292.777, 86.565], ["M9", 292.777, 90.565],
  ["M9", 278.491, 132.565], ["M9", 278.491, 136.565], ["M9", 278.491, 140.565], ["M9", 285.634, 132.565], ["M9", 285.634, 136.565], ["M9", 285.634, 140.565], ["M9", 292.777, 132.565], ["M9", 292.777, 136.565], ["M9", 292.777, 140.565],
  ["M9", 278.491, 182.565], ["M9", 278.491, 186.565], ["M9", 278.491, 190.565], ["M9", 285.634, 182.565], ["M9", 285.634, 186.565], ["M9", 285.634, 190.565], ["M9", 292.777, 182.565], ["M9", 292.777, 186.565], ["M9", 292.777, 190.565],
  ["M9", 278.491, 232.565], ["M9", 278.491, 236.565], ["M9", 278.491, 240.565], ["M9", 285.634, 232.565], ["M9", 285.634, 236.565], ["M9", 285.634, 240.565], ["M9", 292.777, 232.565], ["M9", 292.777, 236.565], ["M9", 292.777, 240.565],
  ["M9", 328.492, 32.565], ["M9", 328.492, 36.565], ["M9", 328.492, 40.565], ["M9", 335.635, 32.565], ["M9", 335.635, 36.565], ["M9", 335.635, 40.565], ["M9", 342.778, 32.565], ["M9", 342.778, 36.565], ["M9", 342.778, 40.565],
  ["M9", 328.492, 82.565], ["M9", 328.492, 86.565], ["M9", 328.492, 90.565], ["M9", 335.635, 82.565], ["M9", 335.635, 86.565], ["M9", 335.635, 90.565], ["M9", 342.778, 82.565], ["M9", 342.778, 86.565], ["M9", 342.778, 90.565],
  ["M9", 328.492, 132.565], ["M9", 328.492, 136.565], ["M9", 328.492, 140.565], ["M9", 335.635, 132.565], ["M9", 335.635, 136.565], ["M9", 335.635, 140.565], ["M9", 342.778, 132.565], ["M9", 342.778, 136.565], ["M9", 342.778, 140.565],
  ["M9", 328.492, 182.565], ["M9", 328.492, 186.565], ["M9", 328.492, 190.565], ["M9", 335.635, 182.565], ["M9", 335.635, 186.565], ["M9", 335.635, 190.565], ["M9", 342.778, 182.565], ["M9", 342.778, 186.565], ["M9", 342.778, 190.565],
  ["M9", 328.492, 232.565], ["M9", 328.492, 236.565], ["M9", 328.492, 240.565], ["M9", 335.635, 232.565], ["M9", 335.635, 236.565], ["M9", 335.635, 240.565], ["M9", 342.778, 232.565], ["M9", 342.778, 236.565], ["M9", 342.778, 240.565],
  ["M9", 378.493, 32.565], ["M9", 378.493, 36.565], ["M9", 378.493, 40.565], ["M9", 385.636, 32.565], ["M9", 385.636, 36.565], ["M9", 385.636, 40.565], ["M9", 392.779, 32.565], ["M9", 392.779, 36.565], ["M9", 392.779, 40.565],
  ["M9", 378.493, 82.565], ["M9", 378.493, 86.565], ["M9", 378.493, 90.565], ["M9", 385.636, 82.565], ["M9", 385.636, 86.565], ["M9", 385.636, 90.565], ["M9", 392.779, 82.565], ["M9", 392.779, 86.565], ["M9", 392.779, 90.565],
  ["M9", 378.493, 132.565], ["M9", 378.493, 136.565], ["M9", 378.493, 140.565], ["M9", 385.636, 132.565], ["M9", 385.636, 136.565], ["M9", 385.636, 140.565], ["M9", 392.779, 132.565], ["M9", 392.779, 136.565], ["M9", 392.779, 140.565],
  ["M9", 378.493, 182.565], ["M9", 378.493, 186.565], ["M9", 378.493, 190.565], ["M9", 385.636, 182.565], ["M9", 385.636, 186.565], ["M9", 385.636, 190.565], ["M9", 392.779, 182.565], ["M9", 392.779, 186.565], ["M9", 392.779, 190.565],
  ["M9", 378.493, 232.565], ["M9", 378.493, 236.565], ["M9", 378.493, 240.565], ["M9", 385.636, 232.565], ["M9", 385.636, 236.565], ["M9", 385.636, 240.565], ["M9", 392.779, 232.565], ["M9", 392.779, 236.565], ["M9", 392.779, 240.565],
  ["M9", 428.494, 32.565], ["M9", 428.494, 36.565], ["M9", 428.494, 40.565], ["M9", 435.637, 32.565], ["M9", 435.637, 36.565], ["M9", 435.637, 40.565], ["M9", 442.780, 32.565], ["M9", 442.780, 36.565], ["M9", 442.780, 40.565],
  ["M9", 428.494, 82.565], ["M9", 428.494, 86.565], ["M9", 428.494, 90.565], ["M9", 435.637, 82.565], ["M9", 435.637, 86.565], ["M9", 435.637, 90.565], ["M9", 442.780, 82.565], ["M9", 442.780, 86.565], ["M9", 442.780, 90.565],
  ["M9", 428.494, 132.565], ["M9", 428.494, 136.565], ["M9", 428.494, 140.565], ["M9", 435.637, 132.565], ["M9", 435.637, 136.565], ["M9", 435.637, 140.565], ["M9", 442.780, 132.565], ["M9", 442.780, 136.565], ["M9", 442.780, 140.565],
  ["M9", 428.494, 182.565], ["M9", 428.494, 186.565], ["M9", 428.494, 190.565], ["M9", 435.637, 182.565], ["M9", 435.637, 186.565], ["M9", 435.637, 190.565], ["M9", 442.780, 182.565], ["M9", 442.780, 186.565], ["M9", 442.780, 190.565],
  ["M9", 428.494, 232.565], ["M9", 428.494, 236.565], ["M9", 428.494, 240.565], ["M9", 435.637, 232.565], ["M9", 435.637, 236.565], ["M9", 435.637, 240.565], ["M9", 442.780, 232.565], ["M9", 442.780, 236.565], ["M9", 442.780, 240.565],
  ["M9", 478.495, 32.565], ["M9", 478.495, 36.565], ["M9", 478.495, 40.565], ["M9", 485.638, 32.565], ["M9", 485.638, 36.565], ["M9", 485.638, 40.565], ["M9", 492.781, 32.565], ["M9", 492.781, 36.565], ["M9", 492.781, 40.565],
  ["M9", 478.495, 82.565], ["M9", 478.495, 86.565], ["M9", 478.495, 90.565], ["M9", 485.638, 82.565], ["M9", 485.638, 86.565], ["M9", 485.638, 90.565], ["M9", 492.781, 82.565], ["M9", 492.781, 86.565], ["M9", 492.781, 90.565],
  ["M9", 478.495, 132.565], ["M9", 478.495, 136.565], ["M9", 478.495, 140.565], ["M9", 485.638, 132.565], ["M9", 485.638, 136.565], ["M9", 485.638, 140.565], ["M9", 492.781, 132.565], ["M9", 492.781, 136.565], ["M9", 492.781, 140.565],
  ["M9", 478.495, 182.565], ["M9", 478.495, 186.565], ["M9", 478.495, 190.565], ["M9", 485.638, 182.565], ["M9", 485.638, 186.565], ["M9", 485.638, 190.565], ["M9", 492.781, 182.565], ["M9", 492.781, 186.565], ["M9", 492.781, 190.565],
  ["M9", 478.495, 232.565], ["M9", 478.495, 236.565], ["M9", 478.495, 240.565], ["M9", 485.638, 232.565], ["M9", 485.638, 236.565], ["M9", 485.638, 240.565], ["M9", 492.781, 232.565], ["M9", 492.781, 236.565], ["M9", 492.781, 240.565],
]
