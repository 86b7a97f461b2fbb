# Bump sites of the top's supplies, written by flow/ula_top/bumps.tcl from the grid
# A bump pitch of 50.0 um on each rail, pads of 16.0 um
[power]
sources.VDD = [
  ["M9", 10.080, 10.885],
  ["M9", 10.080, 16.885],
  ["M9", 10.080, 22.885],
  ["M9", 15.480, 10.885],
  ["M9", 15.480, 16.885],
  ["M9", 15.480, 22.885],
  ["M9", 20.880, 10.885],
  ["M9", 20.880, 16.885],
  ["M9", 20.880, 22.885],
  ["M9", 10.080, 60.885],
  ["M9", 10.080, 66.885],
  ["M9", 10.080, 72.885],
  ["M9", 15.480, 60.885],
  ["M9", 15.480, 66.885],
  ["M9", 15.480, 72.885],
  ["M9", 20.880, 60.885],
  ["M9", 20.880, 66.885],
  ["M9", 20.880, 72.885],
  ["M9", 10.080, 110.885],
  ["M9", 10.080, 116.885],
  ["M9", 10.080, 122.885],
  ["M9", 15.480, 110.885],
  ["M9", 15.480, 116.885],
  ["M9", 15.480, 122.885],
  ["M9", 20.880, 110.885],
  ["M9", 20.880, 116.885],
  ["M9", 20.880, 122.885],
  ["M9", 10.080, 160.885],
  ["M9", 10.080, 166.885],
  ["M9", 10.080, 172.885],
  ["M9", 15.480, 160.885],
  ["M9", 15.480, 166.885],
  ["M9", 15.480, 172.885],
  ["M9", 20.880, 160.885],
  ["M9", 20.880, 166.885],
  ["M9", 20.880, 172.885],
  ["M9", 10.080, 210.885],
  ["M9", 10.080, 216.885],
  ["M9", 10.080, 222.885],
  ["M9", 15.480, 210.885],
  ["M9", 15.480, 216.885],
  ["M9", 15.480, 222.885],
  ["M9", 20.880, 210.885],
  ["M9", 20.880, 216.885],
  ["M9", 20.880, 222.885],
  ["M9", 10.080, 260.885],
  ["M9", 10.080, 266.885],
  ["M9", 10.080, 272.885],
  ["M9", 15.480, 260.885],
  ["M9", 15.480, 266.885],
  ["M9", 15.480, 272.885],
  ["M9", 20.880, 260.885],
  ["M9", 20.880, 266.885],
  ["M9", 20.880, 272.885],
  ["M9", 58.680, 10.885],
  ["M9", 58.680, 16.885],
  ["M9", 58.680, 22.885],
  ["M9", 64.080, 10.885],
  ["M9", 64.080, 16.885],
  ["M9", 64.080, 22.885],
  ["M9", 69.480, 10.885],
  ["M9", 69.480, 16.885],
  ["M9", 69.480, 22.885],
  ["M9", 58.680, 60.885],
  ["M9", 58.680, 66.885],
  ["M9", 58.680, 72.885],
  ["M9", 64.080, 60.885],
  ["M9", 64.080, 66.885],
  ["M9", 64.080, 72.885],
  ["M9", 69.480, 60.885],
  ["M9", 69.480, 66.885],
  ["M9", 69.480, 72.885],
  ["M9", 58.680, 110.885],
  ["M9", 58.680, 116.885],
  ["M9", 58.680, 122.885],
  ["M9", 64.080, 110.885],
  ["M9", 64.080, 116.885],
  ["M9", 64.080, 122.885],
  ["M9", 69.480, 110.885],
  ["M9", 69.480, 116.885],
  ["M9", 69.480, 122.885],
  ["M9", 58.680, 160.885],
  ["M9", 58.680, 166.885],
  ["M9", 58.680, 172.885],
  ["M9", 64.080, 160.885],
  ["M9", 64.080, 166.885],
  ["M9", 64.080, 172.885],
  ["M9", 69.480, 160.885],
  ["M9", 69.480, 166.885],
  ["M9", 69.480, 172.885],
  ["M9", 58.680, 210.885],
  ["M9", 58.680, 216.885],
  ["M9", 58.680, 222.885],
  ["M9", 64.080, 210.885],
  ["M9", 64.080, 216.885],
  ["M9", 64.080, 222.885],
  ["M9", 69.480, 210.885],
  ["M9", 69.480, 216.885],
  ["M9", 69.480, 222.885],
  ["M9", 58.680, 260.885],
  ["M9", 58.680, 266.885],
  ["M9", 58.680, 272.885],
  ["M9", 64.080, 260.885],
  ["M9", 64.080, 266.885],
  ["M9", 64.080, 272.885],
  ["M9", 69.480, 260.885],
  ["M9", 69.480, 266.885],
  ["M9", 69.480, 272.885],
  ["M9", 107.280, 10.885],
  ["M9", 107.280, 16.885],
  ["M9", 107.280, 22.885],
  ["M9", 112.680, 10.885],
  ["M9", 112.680, 16.885],
  ["M9", 112.680, 22.885],
  ["M9", 118.080, 10.885],
  ["M9", 118.080, 16.885],
  ["M9", 118.080, 22.885],
  ["M9", 107.280, 60.885],
  ["M9", 107.280, 66.885],
  ["M9", 107.280, 72.885],
  ["M9", 112.680, 60.885],
  ["M9", 112.680, 66.885],
  ["M9", 112.680, 72.885],
  ["M9", 118.080, 60.885],
  ["M9", 118.080, 66.885],
  ["M9", 118.080, 72.885],
  ["M9", 107.280, 110.885],
  ["M9", 107.280, 116.885],
  ["M9", 107.280, 122.885],
  ["M9", 112.680, 110.885],
  ["M9", 112.680, 116.885],
  ["M9", 112.680, 122.885],
  ["M9", 118.080, 110.885],
  ["M9", 118.080, 116.885],
  ["M9", 118.080, 122.885],
  ["M9", 107.280, 160.885],
  ["M9", 107.280, 166.885],
  ["M9", 107.280, 172.885],
  ["M9", 112.680, 160.885],
  ["M9", 112.680, 166.885],
  ["M9", 112.680, 172.885],
  ["M9", 118.080, 160.885],
  ["M9", 118.080, 166.885],
  ["M9", 118.080, 172.885],
  ["M9", 107.280, 210.885],
  ["M9", 107.280, 216.885],
  ["M9", 107.280, 222.885],
  ["M9", 112.680, 210.885],
  ["M9", 112.680, 216.885],
  ["M9", 112.680, 222.885],
  ["M9", 118.080, 210.885],
  ["M9", 118.080, 216.885],
  ["M9", 118.080, 222.885],
  ["M9", 107.280, 260.885],
  ["M9", 107.280, 266.885],
  ["M9", 107.280, 272.885],
  ["M9", 112.680, 260.885],
  ["M9", 112.680, 266.885],
  ["M9", 112.680, 272.885],
  ["M9", 118.080, 260.885],
  ["M9", 118.080, 266.885],
  ["M9", 118.080, 272.885],
  ["M9", 161.280, 10.885],
  ["M9", 161.280, 16.885],
  ["M9", 161.280, 22.885],
  ["M9", 166.680, 10.885],
  ["M9", 166.680, 16.885],
  ["M9", 166.680, 22.885],
  ["M9", 172.080, 10.885],
  ["M9", 172.080, 16.885],
  ["M9", 172.080, 22.885],
  ["M9", 161.280, 60.885],
  ["M9", 161.280, 66.885],
  ["M9", 161.280, 72.885],
  ["M9", 166.680, 60.885],
  ["M9", 166.680, 66.885],
  ["M9", 166.680, 72.885],
  ["M9", 172.080, 60.885],
  ["M9", 172.080, 66.885],
  ["M9", 172.080, 72.885],
  ["M9", 161.280, 110.885],
  ["M9", 161.280, 116.885],
  ["M9", 161.280, 122.885],
  ["M9", 166.680, 110.885],
  ["M9", 166.680, 116.885],
  ["M9", 166.680, 122.885],
  ["M9", 172.080, 110.885],
  ["M9", 172.080, 116.885],
  ["M9", 172.080, 122.885],
  ["M9", 161.280, 160.885],
  ["M9", 161.280, 166.885],
  ["M9", 161.280, 172.885],
  ["M9", 166.680, 160.885],
  ["M9", 166.680, 166.885],
  ["M9", 166.680, 172.885],
  ["M9", 172.080, 160.885],
  ["M9", 172.080, 166.885],
  ["M9", 172.080, 172.885],
  ["M9", 161.280, 210.885],
  ["M9", 161.280, 216.885],
  ["M9", 161.280, 222.885],
  ["M9", 166.680, 210.885],
  ["M9", 166.680, 216.885],
  ["M9", 166.680, 222.885],
  ["M9", 172.080, 210.885],
  ["M9", 172.080, 216.885],
  ["M9", 172.080, 222.885],
  ["M9", 161.280, 260.885],
  ["M9", 161.280, 266.885],
  ["M9", 161.280, 272.885],
  ["M9", 166.680, 260.885],
  ["M9", 166.680, 266.885],
  ["M9", 166.680, 272.885],
  ["M9", 172.080, 260.885],
  ["M9", 172.080, 266.885],
  ["M9", 172.080, 272.885],
  ["M9", 209.880, 10.885],
  ["M9", 209.880, 16.885],
  ["M9", 209.880, 22.885],
  ["M9", 215.280, 10.885],
  ["M9", 215.280, 16.885],
  ["M9", 215.280, 22.885],
  ["M9", 220.680, 10.885],
  ["M9", 220.680, 16.885],
  ["M9", 220.680, 22.885],
  ["M9", 209.880, 60.885],
  ["M9", 209.880, 66.885],
  ["M9", 209.880, 72.885],
  ["M9", 215.280, 60.885],
  ["M9", 215.280, 66.885],
  ["M9", 215.280, 72.885],
  ["M9", 220.680, 60.885],
  ["M9", 220.680, 66.885],
  ["M9", 220.680, 72.885],
  ["M9", 209.880, 110.885],
  ["M9", 209.880, 116.885],
  ["M9", 209.880, 122.885],
  ["M9", 215.280, 110.885],
  ["M9", 215.280, 116.885],
  ["M9", 215.280, 122.885],
  ["M9", 220.680, 110.885],
  ["M9", 220.680, 116.885],
  ["M9", 220.680, 122.885],
  ["M9", 209.880, 160.885],
  ["M9", 209.880, 166.885],
  ["M9", 209.880, 172.885],
  ["M9", 215.280, 160.885],
  ["M9", 215.280, 166.885],
  ["M9", 215.280, 172.885],
  ["M9", 220.680, 160.885],
  ["M9", 220.680, 166.885],
  ["M9", 220.680, 172.885],
  ["M9", 209.880, 210.885],
  ["M9", 209.880, 216.885],
  ["M9", 209.880, 222.885],
  ["M9", 215.280, 210.885],
  ["M9", 215.280, 216.885],
  ["M9", 215.280, 222.885],
  ["M9", 220.680, 210.885],
  ["M9", 220.680, 216.885],
  ["M9", 220.680, 222.885],
  ["M9", 209.880, 260.885],
  ["M9", 209.880, 266.885],
  ["M9", 209.880, 272.885],
  ["M9", 215.280, 260.885],
  ["M9", 215.280, 266.885],
  ["M9", 215.280, 272.885],
  ["M9", 220.680, 260.885],
  ["M9", 220.680, 266.885],
  ["M9", 220.680, 272.885],
  ["M9", 258.480, 10.885],
  ["M9", 258.480, 16.885],
  ["M9", 258.480, 22.885],
  ["M9", 263.880, 10.885],
  ["M9", 263.880, 16.885],
  ["M9", 263.880, 22.885],
  ["M9", 269.280, 10.885],
  ["M9", 269.280, 16.885],
  ["M9", 269.280, 22.885],
  ["M9", 258.480, 60.885],
  ["M9", 258.480, 66.885],
  ["M9", 258.480, 72.885],
  ["M9", 263.880, 60.885],
  ["M9", 263.880, 66.885],
  ["M9", 263.880, 72.885],
  ["M9", 269.280, 60.885],
  ["M9", 269.280, 66.885],
  ["M9", 269.280, 72.885],
  ["M9", 258.480, 110.885],
  ["M9", 258.480, 116.885],
  ["M9", 258.480, 122.885],
  ["M9", 263.880, 110.885],
  ["M9", 263.880, 116.885],
  ["M9", 263.880, 122.885],
  ["M9", 269.280, 110.885],
  ["M9", 269.280, 116.885],
  ["M9", 269.280, 122.885],
  ["M9", 258.480, 160.885],
  ["M9", 258.480, 166.885],
  ["M9", 258.480, 172.885],
  ["M9", 263.880, 160.885],
  ["M9", 263.880, 166.885],
  ["M9", 263.880, 172.885],
  ["M9", 269.280, 160.885],
  ["M9", 269.280, 166.885],
  ["M9", 269.280, 172.885],
  ["M9", 258.480, 210.885],
  ["M9", 258.480, 216.885],
  ["M9", 258.480, 222.885],
  ["M9", 263.880, 210.885],
  ["M9", 263.880, 216.885],
  ["M9", 263.880, 222.885],
  ["M9", 269.280, 210.885],
  ["M9", 269.280, 216.885],
  ["M9", 269.280, 222.885],
  ["M9", 258.480, 260.885],
  ["M9", 258.480, 266.885],
  ["M9", 258.480, 272.885],
  ["M9", 263.880, 260.885],
  ["M9", 263.880, 266.885],
  ["M9", 263.880, 272.885],
  ["M9", 269.280, 260.885],
  ["M9", 269.280, 266.885],
  ["M9", 269.280, 272.885],
  ["M9", 307.080, 10.885],
  ["M9", 307.080, 16.885],
  ["M9", 307.080, 22.885],
  ["M9", 312.480, 10.885],
  ["M9", 312.480, 16.885],
  ["M9", 312.480, 22.885],
  ["M9", 317.880, 10.885],
  ["M9", 317.880, 16.885],
  ["M9", 317.880, 22.885],
  ["M9", 307.080, 60.885],
  ["M9", 307.080, 66.885],
  ["M9", 307.080, 72.885],
  ["M9", 312.480, 60.885],
  ["M9", 312.480, 66.885],
  ["M9", 312.480, 72.885],
  ["M9", 317.880, 60.885],
  ["M9", 317.880, 66.885],
  ["M9", 317.880, 72.885],
  ["M9", 307.080, 110.885],
  ["M9", 307.080, 116.885],
  ["M9", 307.080, 122.885],
  ["M9", 312.480, 110.885],
  ["M9", 312.480, 116.885],
  ["M9", 312.480, 122.885],
  ["M9", 317.880, 110.885],
  ["M9", 317.880, 116.885],
  ["M9", 317.880, 122.885],
  ["M9", 307.080, 160.885],
  ["M9", 307.080, 166.885],
  ["M9", 307.080, 172.885],
  ["M9", 312.480, 160.885],
  ["M9", 312.480, 166.885],
  ["M9", 312.480, 172.885],
  ["M9", 317.880, 160.885],
  ["M9", 317.880, 166.885],
  ["M9", 317.880, 172.885],
  ["M9", 307.080, 210.885],
  ["M9", 307.080, 216.885],
  ["M9", 307.080, 222.885],
  ["M9", 312.480, 210.885],
  ["M9", 312.480, 216.885],
  ["M9", 312.480, 222.885],
  ["M9", 317.880, 210.885],
  ["M9", 317.880, 216.885],
  ["M9", 317.880, 222.885],
  ["M9", 307.080, 260.885],
  ["M9", 307.080, 266.885],
  ["M9", 307.080, 272.885],
  ["M9", 312.480, 260.885],
  ["M9", 312.480, 266.885],
  ["M9", 312.480, 272.885],
  ["M9", 317.880, 260.885],
  ["M9", 317.880, 266.885],
  ["M9", 317.880, 272.885],
  ["M9", 361.080, 10.885],
  ["M9", 361.080, 16.885],
  ["M9", 361.080, 22.885],
  ["M9", 366.480, 10.885],
  ["M9", 366.480, 16.885],
  ["M9", 366.480, 22.885],
  ["M9", 371.880, 10.885],
  ["M9", 371.880, 16.885],
  ["M9", 371.880, 22.885],
  ["M9", 361.080, 60.885],
  ["M9", 361.080, 66.885],
  ["M9", 361.080, 72.885],
  ["M9", 366.480, 60.885],
  ["M9", 366.480, 66.885],
  ["M9", 366.480, 72.885],
  ["M9", 371.880, 60.885],
  ["M9", 371.880, 66.885],
  ["M9", 371.880, 72.885],
  ["M9", 361.080, 110.885],
  ["M9", 361.080, 116.885],
  ["M9", 361.080, 122.885],
  ["M9", 366.480, 110.885],
  ["M9", 366.480, 116.885],
  ["M9", 366.480, 122.885],
  ["M9", 371.880, 110.885],
  ["M9", 371.880, 116.885],
  ["M9", 371.880, 122.885],
  ["M9", 361.080, 160.885],
  ["M9", 361.080, 166.885],
  ["M9", 361.080, 172.885],
  ["M9", 366.480, 160.885],
  ["M9", 366.480, 166.885],
  ["M9", 366.480, 172.885],
  ["M9", 371.880, 160.885],
  ["M9", 371.880, 166.885],
  ["M9", 371.880, 172.885],
  ["M9", 361.080, 210.885],
  ["M9", 361.080, 216.885],
  ["M9", 361.080, 222.885],
  ["M9", 366.480, 210.885],
  ["M9", 366.480, 216.885],
  ["M9", 366.480, 222.885],
  ["M9", 371.880, 210.885],
  ["M9", 371.880, 216.885],
  ["M9", 371.880, 222.885],
  ["M9", 361.080, 260.885],
  ["M9", 361.080, 266.885],
  ["M9", 361.080, 272.885],
  ["M9", 366.480, 260.885],
  ["M9", 366.480, 266.885],
  ["M9", 366.480, 272.885],
  ["M9", 371.880, 260.885],
  ["M9", 371.880, 266.885],
  ["M9", 371.880, 272.885],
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
