# Bump sites of the top's supplies, written by flow/ula_top/bumps.tcl from the grid
# A bump pitch of 50.0 um on each rail, pads of 16.0 um
[power]
sources.VDD = [
  ["M9", 10.180, 10.885],
  ["M9", 10.180, 16.885],
  ["M9", 10.180, 22.885],
  ["M9", 15.580, 10.885],
  ["M9", 15.580, 16.885],
  ["M9", 15.580, 22.885],
  ["M9", 20.980, 10.885],
  ["M9", 20.980, 16.885],
  ["M9", 20.980, 22.885],
  ["M9", 10.180, 60.885],
  ["M9", 10.180, 66.885],
  ["M9", 10.180, 72.885],
  ["M9", 15.580, 60.885],
  ["M9", 15.580, 66.885],
  ["M9", 15.580, 72.885],
  ["M9", 20.980, 60.885],
  ["M9", 20.980, 66.885],
  ["M9", 20.980, 72.885],
  ["M9", 10.180, 110.885],
  ["M9", 10.180, 116.885],
  ["M9", 10.180, 122.885],
  ["M9", 15.580, 110.885],
  ["M9", 15.580, 116.885],
  ["M9", 15.580, 122.885],
  ["M9", 20.980, 110.885],
  ["M9", 20.980, 116.885],
  ["M9", 20.980, 122.885],
  ["M9", 10.180, 160.885],
  ["M9", 10.180, 166.885],
  ["M9", 10.180, 172.885],
  ["M9", 15.580, 160.885],
  ["M9", 15.580, 166.885],
  ["M9", 15.580, 172.885],
  ["M9", 20.980, 160.885],
  ["M9", 20.980, 166.885],
  ["M9", 20.980, 172.885],
  ["M9", 10.180, 210.885],
  ["M9", 10.180, 216.885],
  ["M9", 10.180, 222.885],
  ["M9", 15.580, 210.885],
  ["M9", 15.580, 216.885],
  ["M9", 15.580, 222.885],
  ["M9", 20.980, 210.885],
  ["M9", 20.980, 216.885],
  ["M9", 20.980, 222.885],
  ["M9", 10.180, 260.885],
  ["M9", 10.180, 266.885],
  ["M9", 10.180, 272.885],
  ["M9", 15.580, 260.885],
  ["M9", 15.580, 266.885],
  ["M9", 15.580, 272.885],
  ["M9", 20.980, 260.885],
  ["M9", 20.980, 266.885],
  ["M9", 20.980, 272.885],
  ["M9", 58.780, 10.885],
  ["M9", 58.780, 16.885],
  ["M9", 58.780, 22.885],
  ["M9", 64.180, 10.885],
  ["M9", 64.180, 16.885],
  ["M9", 64.180, 22.885],
  ["M9", 69.580, 10.885],
  ["M9", 69.580, 16.885],
  ["M9", 69.580, 22.885],
  ["M9", 58.780, 60.885],
  ["M9", 58.780, 66.885],
  ["M9", 58.780, 72.885],
  ["M9", 64.180, 60.885],
  ["M9", 64.180, 66.885],
  ["M9", 64.180, 72.885],
  ["M9", 69.580, 60.885],
  ["M9", 69.580, 66.885],
  ["M9", 69.580, 72.885],
  ["M9", 58.780, 110.885],
  ["M9", 58.780, 116.885],
  ["M9", 58.780, 122.885],
  ["M9", 64.180, 110.885],
  ["M9", 64.180, 116.885],
  ["M9", 64.180, 122.885],
  ["M9", 69.580, 110.885],
  ["M9", 69.580, 116.885],
  ["M9", 69.580, 122.885],
  ["M9", 58.780, 160.885],
  ["M9", 58.780, 166.885],
  ["M9", 58.780, 172.885],
  ["M9", 64.180, 160.885],
  ["M9", 64.180, 166.885],
  ["M9", 64.180, 172.885],
  ["M9", 69.580, 160.885],
  ["M9", 69.580, 166.885],
  ["M9", 69.580, 172.885],
  ["M9", 58.780, 210.885],
  ["M9", 58.780, 216.885],
  ["M9", 58.780, 222.885],
  ["M9", 64.180, 210.885],
  ["M9", 64.180, 216.885],
  ["M9", 64.180, 222.885],
  ["M9", 69.580, 210.885],
  ["M9", 69.580, 216.885],
  ["M9", 69.580, 222.885],
  ["M9", 58.780, 260.885],
  ["M9", 58.780, 266.885],
  ["M9", 58.780, 272.885],
  ["M9", 64.180, 260.885],
  ["M9", 64.180, 266.885],
  ["M9", 64.180, 272.885],
  ["M9", 69.580, 260.885],
  ["M9", 69.580, 266.885],
  ["M9", 69.580, 272.885],
  ["M9", 107.380, 10.885],
  ["M9", 107.380, 16.885],
  ["M9", 107.380, 22.885],
  ["M9", 112.780, 10.885],
  ["M9", 112.780, 16.885],
  ["M9", 112.780, 22.885],
  ["M9", 118.180, 10.885],
  ["M9", 118.180, 16.885],
  ["M9", 118.180, 22.885],
  ["M9", 107.380, 60.885],
  ["M9", 107.380, 66.885],
  ["M9", 107.380, 72.885],
  ["M9", 112.780, 60.885],
  ["M9", 112.780, 66.885],
  ["M9", 112.780, 72.885],
  ["M9", 118.180, 60.885],
  ["M9", 118.180, 66.885],
  ["M9", 118.180, 72.885],
  ["M9", 107.380, 110.885],
  ["M9", 107.380, 116.885],
  ["M9", 107.380, 122.885],
  ["M9", 112.780, 110.885],
  ["M9", 112.780, 116.885],
  ["M9", 112.780, 122.885],
  ["M9", 118.180, 110.885],
  ["M9", 118.180, 116.885],
  ["M9", 118.180, 122.885],
  ["M9", 107.380, 160.885],
  ["M9", 107.380, 166.885],
  ["M9", 107.380, 172.885],
  ["M9", 112.780, 160.885],
  ["M9", 112.780, 166.885],
  ["M9", 112.780, 172.885],
  ["M9", 118.180, 160.885],
  ["M9", 118.180, 166.885],
  ["M9", 118.180, 172.885],
  ["M9", 107.380, 210.885],
  ["M9", 107.380, 216.885],
  ["M9", 107.380, 222.885],
  ["M9", 112.780, 210.885],
  ["M9", 112.780, 216.885],
  ["M9", 112.780, 222.885],
  ["M9", 118.180, 210.885],
  ["M9", 118.180, 216.885],
  ["M9", 118.180, 222.885],
  ["M9", 107.380, 260.885],
  ["M9", 107.380, 266.885],
  ["M9", 107.380, 272.885],
  ["M9", 112.780, 260.885],
  ["M9", 112.780, 266.885],
  ["M9", 112.780, 272.885],
  ["M9", 118.180, 260.885],
  ["M9", 118.180, 266.885],
  ["M9", 118.180, 272.885],
  ["M9", 161.380, 10.885],
  ["M9", 161.380, 16.885],
  ["M9", 161.380, 22.885],
  ["M9", 166.780, 10.885],
  ["M9", 166.780, 16.885],
  ["M9", 166.780, 22.885],
  ["M9", 172.180, 10.885],
  ["M9", 172.180, 16.885],
  ["M9", 172.180, 22.885],
  ["M9", 161.380, 60.885],
  ["M9", 161.380, 66.885],
  ["M9", 161.380, 72.885],
  ["M9", 166.780, 60.885],
  ["M9", 166.780, 66.885],
  ["M9", 166.780, 72.885],
  ["M9", 172.180, 60.885],
  ["M9", 172.180, 66.885],
  ["M9", 172.180, 72.885],
  ["M9", 161.380, 110.885],
  ["M9", 161.380, 116.885],
  ["M9", 161.380, 122.885],
  ["M9", 166.780, 110.885],
  ["M9", 166.780, 116.885],
  ["M9", 166.780, 122.885],
  ["M9", 172.180, 110.885],
  ["M9", 172.180, 116.885],
  ["M9", 172.180, 122.885],
  ["M9", 161.380, 160.885],
  ["M9", 161.380, 166.885],
  ["M9", 161.380, 172.885],
  ["M9", 166.780, 160.885],
  ["M9", 166.780, 166.885],
  ["M9", 166.780, 172.885],
  ["M9", 172.180, 160.885],
  ["M9", 172.180, 166.885],
  ["M9", 172.180, 172.885],
  ["M9", 161.380, 210.885],
  ["M9", 161.380, 216.885],
  ["M9", 161.380, 222.885],
  ["M9", 166.780, 210.885],
  ["M9", 166.780, 216.885],
  ["M9", 166.780, 222.885],
  ["M9", 172.180, 210.885],
  ["M9", 172.180, 216.885],
  ["M9", 172.180, 222.885],
  ["M9", 161.380, 260.885],
  ["M9", 161.380, 266.885],
  ["M9", 161.380, 272.885],
  ["M9", 166.780, 260.885],
  ["M9", 166.780, 266.885],
  ["M9", 166.780, 272.885],
  ["M9", 172.180, 260.885],
  ["M9", 172.180, 266.885],
  ["M9", 172.180, 272.885],
  ["M9", 209.980, 10.885],
  ["M9", 209.980, 16.885],
  ["M9", 209.980, 22.885],
  ["M9", 215.380, 10.885],
  ["M9", 215.380, 16.885],
  ["M9", 215.380, 22.885],
  ["M9", 220.780, 10.885],
  ["M9", 220.780, 16.885],
  ["M9", 220.780, 22.885],
  ["M9", 209.980, 60.885],
  ["M9", 209.980, 66.885],
  ["M9", 209.980, 72.885],
  ["M9", 215.380, 60.885],
  ["M9", 215.380, 66.885],
  ["M9", 215.380, 72.885],
  ["M9", 220.780, 60.885],
  ["M9", 220.780, 66.885],
  ["M9", 220.780, 72.885],
  ["M9", 209.980, 110.885],
  ["M9", 209.980, 116.885],
  ["M9", 209.980, 122.885],
  ["M9", 215.380, 110.885],
  ["M9", 215.380, 116.885],
  ["M9", 215.380, 122.885],
  ["M9", 220.780, 110.885],
  ["M9", 220.780, 116.885],
  ["M9", 220.780, 122.885],
  ["M9", 209.980, 160.885],
  ["M9", 209.980, 166.885],
  ["M9", 209.980, 172.885],
  ["M9", 215.380, 160.885],
  ["M9", 215.380, 166.885],
  ["M9", 215.380, 172.885],
  ["M9", 220.780, 160.885],
  ["M9", 220.780, 166.885],
  ["M9", 220.780, 172.885],
  ["M9", 209.980, 210.885],
  ["M9", 209.980, 216.885],
  ["M9", 209.980, 222.885],
  ["M9", 215.380, 210.885],
  ["M9", 215.380, 216.885],
  ["M9", 215.380, 222.885],
  ["M9", 220.780, 210.885],
  ["M9", 220.780, 216.885],
  ["M9", 220.780, 222.885],
  ["M9", 209.980, 260.885],
  ["M9", 209.980, 266.885],
  ["M9", 209.980, 272.885],
  ["M9", 215.380, 260.885],
  ["M9", 215.380, 266.885],
  ["M9", 215.380, 272.885],
  ["M9", 220.780, 260.885],
  ["M9", 220.780, 266.885],
  ["M9", 220.780, 272.885],
  ["M9", 258.580, 10.885],
  ["M9", 258.580, 16.885],
  ["M9", 258.580, 22.885],
  ["M9", 263.980, 10.885],
  ["M9", 263.980, 16.885],
  ["M9", 263.980, 22.885],
  ["M9", 269.380, 10.885],
  ["M9", 269.380, 16.885],
  ["M9", 269.380, 22.885],
  ["M9", 258.580, 60.885],
  ["M9", 258.580, 66.885],
  ["M9", 258.580, 72.885],
  ["M9", 263.980, 60.885],
  ["M9", 263.980, 66.885],
  ["M9", 263.980, 72.885],
  ["M9", 269.380, 60.885],
  ["M9", 269.380, 66.885],
  ["M9", 269.380, 72.885],
  ["M9", 258.580, 110.885],
  ["M9", 258.580, 116.885],
  ["M9", 258.580, 122.885],
  ["M9", 263.980, 110.885],
  ["M9", 263.980, 116.885],
  ["M9", 263.980, 122.885],
  ["M9", 269.380, 110.885],
  ["M9", 269.380, 116.885],
  ["M9", 269.380, 122.885],
  ["M9", 258.580, 160.885],
  ["M9", 258.580, 166.885],
  ["M9", 258.580, 172.885],
  ["M9", 263.980, 160.885],
  ["M9", 263.980, 166.885],
  ["M9", 263.980, 172.885],
  ["M9", 269.380, 160.885],
  ["M9", 269.380, 166.885],
  ["M9", 269.380, 172.885],
  ["M9", 258.580, 210.885],
  ["M9", 258.580, 216.885],
  ["M9", 258.580, 222.885],
  ["M9", 263.980, 210.885],
  ["M9", 263.980, 216.885],
  ["M9", 263.980, 222.885],
  ["M9", 269.380, 210.885],
  ["M9", 269.380, 216.885],
  ["M9", 269.380, 222.885],
  ["M9", 258.580, 260.885],
  ["M9", 258.580, 266.885],
  ["M9", 258.580, 272.885],
  ["M9", 263.980, 260.885],
  ["M9", 263.980, 266.885],
  ["M9", 263.980, 272.885],
  ["M9", 269.380, 260.885],
  ["M9", 269.380, 266.885],
  ["M9", 269.380, 272.885],
  ["M9", 307.180, 10.885],
  ["M9", 307.180, 16.885],
  ["M9", 307.180, 22.885],
  ["M9", 312.580, 10.885],
  ["M9", 312.580, 16.885],
  ["M9", 312.580, 22.885],
  ["M9", 317.980, 10.885],
  ["M9", 317.980, 16.885],
  ["M9", 317.980, 22.885],
  ["M9", 307.180, 60.885],
  ["M9", 307.180, 66.885],
  ["M9", 307.180, 72.885],
  ["M9", 312.580, 60.885],
  ["M9", 312.580, 66.885],
  ["M9", 312.580, 72.885],
  ["M9", 317.980, 60.885],
  ["M9", 317.980, 66.885],
  ["M9", 317.980, 72.885],
  ["M9", 307.180, 110.885],
  ["M9", 307.180, 116.885],
  ["M9", 307.180, 122.885],
  ["M9", 312.580, 110.885],
  ["M9", 312.580, 116.885],
  ["M9", 312.580, 122.885],
  ["M9", 317.980, 110.885],
  ["M9", 317.980, 116.885],
  ["M9", 317.980, 122.885],
  ["M9", 307.180, 160.885],
  ["M9", 307.180, 166.885],
  ["M9", 307.180, 172.885],
  ["M9", 312.580, 160.885],
  ["M9", 312.580, 166.885],
  ["M9", 312.580, 172.885],
  ["M9", 317.980, 160.885],
  ["M9", 317.980, 166.885],
  ["M9", 317.980, 172.885],
  ["M9", 307.180, 210.885],
  ["M9", 307.180, 216.885],
  ["M9", 307.180, 222.885],
  ["M9", 312.580, 210.885],
  ["M9", 312.580, 216.885],
  ["M9", 312.580, 222.885],
  ["M9", 317.980, 210.885],
  ["M9", 317.980, 216.885],
  ["M9", 317.980, 222.885],
  ["M9", 307.180, 260.885],
  ["M9", 307.180, 266.885],
  ["M9", 307.180, 272.885],
  ["M9", 312.580, 260.885],
  ["M9", 312.580, 266.885],
  ["M9", 312.580, 272.885],
  ["M9", 317.980, 260.885],
  ["M9", 317.980, 266.885],
  ["M9", 317.980, 272.885],
  ["M9", 361.180, 10.885],
  ["M9", 361.180, 16.885],
  ["M9", 361.180, 22.885],
  ["M9", 366.580, 10.885],
  ["M9", 366.580, 16.885],
  ["M9", 366.580, 22.885],
  ["M9", 371.980, 10.885],
  ["M9", 371.980, 16.885],
  ["M9", 371.980, 22.885],
  ["M9", 361.180, 60.885],
  ["M9", 361.180, 66.885],
  ["M9", 361.180, 72.885],
  ["M9", 366.580, 60.885],
  ["M9", 366.580, 66.885],
  ["M9", 366.580, 72.885],
  ["M9", 371.980, 60.885],
  ["M9", 371.980, 66.885],
  ["M9", 371.980, 72.885],
  ["M9", 361.180, 110.885],
  ["M9", 361.180, 116.885],
  ["M9", 361.180, 122.885],
  ["M9", 366.580, 110.885],
  ["M9", 366.580, 116.885],
  ["M9", 366.580, 122.885],
  ["M9", 371.980, 110.885],
  ["M9", 371.980, 116.885],
  ["M9", 371.980, 122.885],
  ["M9", 361.180, 160.885],
  ["M9", 361.180, 166.885],
  ["M9", 361.180, 172.885],
  ["M9", 366.580, 160.885],
  ["M9", 366.580, 166.885],
  ["M9", 366.580, 172.885],
  ["M9", 371.980, 160.885],
  ["M9", 371.980, 166.885],
  ["M9", 371.980, 172.885],
  ["M9", 361.180, 210.885],
  ["M9", 361.180, 216.885],
  ["M9", 361.180, 222.885],
  ["M9", 366.580, 210.885],
  ["M9", 366.580, 216.885],
  ["M9", 366.580, 222.885],
  ["M9", 371.980, 210.885],
  ["M9", 371.980, 216.885],
  ["M9", 371.980, 222.885],
  ["M9", 361.180, 260.885],
  ["M9", 361.180, 266.885],
  ["M9", 361.180, 272.885],
  ["M9", 366.580, 260.885],
  ["M9", 366.580, 266.885],
  ["M9", 366.580, 272.885],
  ["M9", 371.980, 260.885],
  ["M9", 371.980, 266.885],
  ["M9", 371.980, 272.885],
]
sources.VSS = [
  ["M9", 34.480, 35.885],
  ["M9", 34.480, 41.885],
  ["M9", 34.480, 47.885],
  ["M9", 39.880, 35.885],
  ["M9", 39.880, 41.885],
  ["M9", 39.880, 47.885],
  ["M9", 45.280, 35.885],
  ["M9", 45.280, 41.885],
  ["M9", 45.280, 47.885],
  ["M9", 34.480, 85.885],
  ["M9", 34.480, 91.885],
  ["M9", 34.480, 97.885],
  ["M9", 39.880, 85.885],
  ["M9", 39.880, 91.885],
  ["M9", 39.880, 97.885],
  ["M9", 45.280, 85.885],
  ["M9", 45.280, 91.885],
  ["M9", 45.280, 97.885],
  ["M9", 34.480, 135.885],
  ["M9", 34.480, 141.885],
  ["M9", 34.480, 147.885],
  ["M9", 39.880, 135.885],
  ["M9", 39.880, 141.885],
  ["M9", 39.880, 147.885],
  ["M9", 45.280, 135.885],
  ["M9", 45.280, 141.885],
  ["M9", 45.280, 147.885],
  ["M9", 34.480, 185.885],
  ["M9", 34.480, 191.885],
  ["M9", 34.480, 197.885],
  ["M9", 39.880, 185.885],
  ["M9", 39.880, 191.885],
  ["M9", 39.880, 197.885],
  ["M9", 45.280, 185.885],
  ["M9", 45.280, 191.885],
  ["M9", 45.280, 197.885],
  ["M9", 34.480, 235.885],
  ["M9", 34.480, 241.885],
  ["M9", 34.480, 247.885],
  ["M9", 39.880, 235.885],
  ["M9", 39.880, 241.885],
  ["M9", 39.880, 247.885],
  ["M9", 45.280, 235.885],
  ["M9", 45.280, 241.885],
  ["M9", 45.280, 247.885],
  ["M9", 83.080, 35.885],
  ["M9", 83.080, 41.885],
  ["M9", 83.080, 47.885],
  ["M9", 88.480, 35.885],
  ["M9", 88.480, 41.885],
  ["M9", 88.480, 47.885],
  ["M9", 93.880, 35.885],
  ["M9", 93.880, 41.885],
  ["M9", 93.880, 47.885],
  ["M9", 83.080, 85.885],
  ["M9", 83.080, 91.885],
  ["M9", 83.080, 97.885],
  ["M9", 88.480, 85.885],
  ["M9", 88.480, 91.885],
  ["M9", 88.480, 97.885],
  ["M9", 93.880, 85.885],
  ["M9", 93.880, 91.885],
  ["M9", 93.880, 97.885],
  ["M9", 83.080, 135.885],
  ["M9", 83.080, 141.885],
  ["M9", 83.080, 147.885],
  ["M9", 88.480, 135.885],
  ["M9", 88.480, 141.885],
  ["M9", 88.480, 147.885],
  ["M9", 93.880, 135.885],
  ["M9", 93.880, 141.885],
  ["M9", 93.880, 147.885],
  ["M9", 83.080, 185.885],
  ["M9", 83.080, 191.885],
  ["M9", 83.080, 197.885],
  ["M9", 88.480, 185.885],
  ["M9", 88.480, 191.885],
  ["M9", 88.480, 197.885],
  ["M9", 93.880, 185.885],
  ["M9", 93.880, 191.885],
  ["M9", 93.880, 197.885],
  ["M9", 83.080, 235.885],
  ["M9", 83.080, 241.885],
  ["M9", 83.080, 247.885],
  ["M9", 88.480, 235.885],
  ["M9", 88.480, 241.885],
  ["M9", 88.480, 247.885],
  ["M9", 93.880, 235.885],
  ["M9", 93.880, 241.885],
  ["M9", 93.880, 247.885],
  ["M9", 131.680, 35.885],
  ["M9", 131.680, 41.885],
  ["M9", 131.680, 47.885],
  ["M9", 137.080, 35.885],
  ["M9", 137.080, 41.885],
  ["M9", 137.080, 47.885],
  ["M9", 142.480, 35.885],
  ["M9", 142.480, 41.885],
  ["M9", 142.480, 47.885],
  ["M9", 131.680, 85.885],
  ["M9", 131.680, 91.885],
  ["M9", 131.680, 97.885],
  ["M9", 137.080, 85.885],
  ["M9", 137.080, 91.885],
  ["M9", 137.080, 97.885],
  ["M9", 142.480, 85.885],
  ["M9", 142.480, 91.885],
  ["M9", 142.480, 97.885],
  ["M9", 131.680, 135.885],
  ["M9", 131.680, 141.885],
  ["M9", 131.680, 147.885],
  ["M9", 137.080, 135.885],
  ["M9", 137.080, 141.885],
  ["M9", 137.080, 147.885],
  ["M9", 142.480, 135.885],
  ["M9", 142.480, 141.885],
  ["M9", 142.480, 147.885],
  ["M9", 131.680, 185.885],
  ["M9", 131.680, 191.885],
  ["M9", 131.680, 197.885],
  ["M9", 137.080, 185.885],
  ["M9", 137.080, 191.885],
  ["M9", 137.080, 197.885],
  ["M9", 142.480, 185.885],
  ["M9", 142.480, 191.885],
  ["M9", 142.480, 197.885],
  ["M9", 131.680, 235.885],
  ["M9", 131.680, 241.885],
  ["M9", 131.680, 247.885],
  ["M9", 137.080, 235.885],
  ["M9", 137.080, 241.885],
  ["M9", 137.080, 247.885],
  ["M9", 142.480, 235.885],
  ["M9", 142.480, 241.885],
  ["M9", 142.480, 247.885],
  ["M9", 185.680, 35.885],
  ["M9", 185.680, 41.885],
  ["M9", 185.680, 47.885],
  ["M9", 191.080, 35.885],
  ["M9", 191.080, 41.885],
  ["M9", 191.080, 47.885],
  ["M9", 196.480, 35.885],
  ["M9", 196.480, 41.885],
  ["M9", 196.480, 47.885],
  ["M9", 185.680, 85.885],
  ["M9", 185.680, 91.885],
  ["M9", 185.680, 97.885],
  ["M9", 191.080, 85.885],
  ["M9", 191.080, 91.885],
  ["M9", 191.080, 97.885],
  ["M9", 196.480, 85.885],
  ["M9", 196.480, 91.885],
  ["M9", 196.480, 97.885],
  ["M9", 185.680, 135.885],
  ["M9", 185.680, 141.885],
  ["M9", 185.680, 147.885],
  ["M9", 191.080, 135.885],
  ["M9", 191.080, 141.885],
  ["M9", 191.080, 147.885],
  ["M9", 196.480, 135.885],
  ["M9", 196.480, 141.885],
  ["M9", 196.480, 147.885],
  ["M9", 185.680, 185.885],
  ["M9", 185.680, 191.885],
  ["M9", 185.680, 197.885],
  ["M9", 191.080, 185.885],
  ["M9", 191.080, 191.885],
  ["M9", 191.080, 197.885],
  ["M9", 196.480, 185.885],
  ["M9", 196.480, 191.885],
  ["M9", 196.480, 197.885],
  ["M9", 185.680, 235.885],
  ["M9", 185.680, 241.885],
  ["M9", 185.680, 247.885],
  ["M9", 191.080, 235.885],
  ["M9", 191.080, 241.885],
  ["M9", 191.080, 247.885],
  ["M9", 196.480, 235.885],
  ["M9", 196.480, 241.885],
  ["M9", 196.480, 247.885],
  ["M9", 234.280, 35.885],
  ["M9", 234.280, 41.885],
  ["M9", 234.280, 47.885],
  ["M9", 239.680, 35.885],
  ["M9", 239.680, 41.885],
  ["M9", 239.680, 47.885],
  ["M9", 245.080, 35.885],
  ["M9", 245.080, 41.885],
  ["M9", 245.080, 47.885],
  ["M9", 234.280, 85.885],
  ["M9", 234.280, 91.885],
  ["M9", 234.280, 97.885],
  ["M9", 239.680, 85.885],
  ["M9", 239.680, 91.885],
  ["M9", 239.680, 97.885],
  ["M9", 245.080, 85.885],
  ["M9", 245.080, 91.885],
  ["M9", 245.080, 97.885],
  ["M9", 234.280, 135.885],
  ["M9", 234.280, 141.885],
  ["M9", 234.280, 147.885],
  ["M9", 239.680, 135.885],
  ["M9", 239.680, 141.885],
  ["M9", 239.680, 147.885],
  ["M9", 245.080, 135.885],
  ["M9", 245.080, 141.885],
  ["M9", 245.080, 147.885],
  ["M9", 234.280, 185.885],
  ["M9", 234.280, 191.885],
  ["M9", 234.280, 197.885],
  ["M9", 239.680, 185.885],
  ["M9", 239.680, 191.885],
  ["M9", 239.680, 197.885],
  ["M9", 245.080, 185.885],
  ["M9", 245.080, 191.885],
  ["M9", 245.080, 197.885],
  ["M9", 234.280, 235.885],
  ["M9", 234.280, 241.885],
  ["M9", 234.280, 247.885],
  ["M9", 239.680, 235.885],
  ["M9", 239.680, 241.885],
  ["M9", 239.680, 247.885],
  ["M9", 245.080, 235.885],
  ["M9", 245.080, 241.885],
  ["M9", 245.080, 247.885],
  ["M9", 282.880, 35.885],
  ["M9", 282.880, 41.885],
  ["M9", 282.880, 47.885],
  ["M9", 288.280, 35.885],
  ["M9", 288.280, 41.885],
  ["M9", 288.280, 47.885],
  ["M9", 293.680, 35.885],
  ["M9", 293.680, 41.885],
  ["M9", 293.680, 47.885],
  ["M9", 282.880, 85.885],
  ["M9", 282.880, 91.885],
  ["M9", 282.880, 97.885],
  ["M9", 288.280, 85.885],
  ["M9", 288.280, 91.885],
  ["M9", 288.280, 97.885],
  ["M9", 293.680, 85.885],
  ["M9", 293.680, 91.885],
  ["M9", 293.680, 97.885],
  ["M9", 282.880, 135.885],
  ["M9", 282.880, 141.885],
  ["M9", 282.880, 147.885],
  ["M9", 288.280, 135.885],
  ["M9", 288.280, 141.885],
  ["M9", 288.280, 147.885],
  ["M9", 293.680, 135.885],
  ["M9", 293.680, 141.885],
  ["M9", 293.680, 147.885],
  ["M9", 282.880, 185.885],
  ["M9", 282.880, 191.885],
  ["M9", 282.880, 197.885],
  ["M9", 288.280, 185.885],
  ["M9", 288.280, 191.885],
  ["M9", 288.280, 197.885],
  ["M9", 293.680, 185.885],
  ["M9", 293.680, 191.885],
  ["M9", 293.680, 197.885],
  ["M9", 282.880, 235.885],
  ["M9", 282.880, 241.885],
  ["M9", 282.880, 247.885],
  ["M9", 288.280, 235.885],
  ["M9", 288.280, 241.885],
  ["M9", 288.280, 247.885],
  ["M9", 293.680, 235.885],
  ["M9", 293.680, 241.885],
  ["M9", 293.680, 247.885],
  ["M9", 331.480, 35.885],
  ["M9", 331.480, 41.885],
  ["M9", 331.480, 47.885],
  ["M9", 336.880, 35.885],
  ["M9", 336.880, 41.885],
  ["M9", 336.880, 47.885],
  ["M9", 342.280, 35.885],
  ["M9", 342.280, 41.885],
  ["M9", 342.280, 47.885],
  ["M9", 331.480, 85.885],
  ["M9", 331.480, 91.885],
  ["M9", 331.480, 97.885],
  ["M9", 336.880, 85.885],
  ["M9", 336.880, 91.885],
  ["M9", 336.880, 97.885],
  ["M9", 342.280, 85.885],
  ["M9", 342.280, 91.885],
  ["M9", 342.280, 97.885],
  ["M9", 331.480, 135.885],
  ["M9", 331.480, 141.885],
  ["M9", 331.480, 147.885],
  ["M9", 336.880, 135.885],
  ["M9", 336.880, 141.885],
  ["M9", 336.880, 147.885],
  ["M9", 342.280, 135.885],
  ["M9", 342.280, 141.885],
  ["M9", 342.280, 147.885],
  ["M9", 331.480, 185.885],
  ["M9", 331.480, 191.885],
  ["M9", 331.480, 197.885],
  ["M9", 336.880, 185.885],
  ["M9", 336.880, 191.885],
  ["M9", 336.880, 197.885],
  ["M9", 342.280, 185.885],
  ["M9", 342.280, 191.885],
  ["M9", 342.280, 197.885],
  ["M9", 331.480, 235.885],
  ["M9", 331.480, 241.885],
  ["M9", 331.480, 247.885],
  ["M9", 336.880, 235.885],
  ["M9", 336.880, 241.885],
  ["M9", 336.880, 247.885],
  ["M9", 342.280, 235.885],
  ["M9", 342.280, 241.885],
  ["M9", 342.280, 247.885],
  ["M9", 385.480, 35.885],
  ["M9", 385.480, 41.885],
  ["M9", 385.480, 47.885],
  ["M9", 390.880, 35.885],
  ["M9", 390.880, 41.885],
  ["M9", 390.880, 47.885],
  ["M9", 396.280, 35.885],
  ["M9", 396.280, 41.885],
  ["M9", 396.280, 47.885],
  ["M9", 385.480, 85.885],
  ["M9", 385.480, 91.885],
  ["M9", 385.480, 97.885],
  ["M9", 390.880, 85.885],
  ["M9", 390.880, 91.885],
  ["M9", 390.880, 97.885],
  ["M9", 396.280, 85.885],
  ["M9", 396.280, 91.885],
  ["M9", 396.280, 97.885],
  ["M9", 385.480, 135.885],
  ["M9", 385.480, 141.885],
  ["M9", 385.480, 147.885],
  ["M9", 390.880, 135.885],
  ["M9", 390.880, 141.885],
  ["M9", 390.880, 147.885],
  ["M9", 396.280, 135.885],
  ["M9", 396.280, 141.885],
  ["M9", 396.280, 147.885],
  ["M9", 385.480, 185.885],
  ["M9", 385.480, 191.885],
  ["M9", 385.480, 197.885],
  ["M9", 390.880, 185.885],
  ["M9", 390.880, 191.885],
  ["M9", 390.880, 197.885],
  ["M9", 396.280, 185.885],
  ["M9", 396.280, 191.885],
  ["M9", 396.280, 197.885],
  ["M9", 385.480, 235.885],
  ["M9", 385.480, 241.885],
  ["M9", 385.480, 247.885],
  ["M9", 390.880, 235.885],
  ["M9", 390.880, 241.885],
  ["M9", 390.880, 247.885],
  ["M9", 396.280, 235.885],
  ["M9", 396.280, 241.885],
  ["M9", 396.280, 247.885],
]
