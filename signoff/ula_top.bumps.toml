# Bump sites of the top's supplies, written by flow/ula_top/bumps.tcl from the grid
# A bump pitch of 50.0 um on each rail, pads of 16.0 um
[power]
sources.VDD = [
  ["M9", 4.680, 7.185],
  ["M9", 4.680, 13.185],
  ["M9", 4.680, 19.185],
  ["M9", 10.080, 7.185],
  ["M9", 10.080, 13.185],
  ["M9", 10.080, 19.185],
  ["M9", 15.480, 7.185],
  ["M9", 15.480, 13.185],
  ["M9", 15.480, 19.185],
  ["M9", 4.680, 57.185],
  ["M9", 4.680, 63.185],
  ["M9", 4.680, 69.185],
  ["M9", 10.080, 57.185],
  ["M9", 10.080, 63.185],
  ["M9", 10.080, 69.185],
  ["M9", 15.480, 57.185],
  ["M9", 15.480, 63.185],
  ["M9", 15.480, 69.185],
  ["M9", 4.680, 107.185],
  ["M9", 4.680, 113.185],
  ["M9", 4.680, 119.185],
  ["M9", 10.080, 107.185],
  ["M9", 10.080, 113.185],
  ["M9", 10.080, 119.185],
  ["M9", 15.480, 107.185],
  ["M9", 15.480, 113.185],
  ["M9", 15.480, 119.185],
  ["M9", 4.680, 157.185],
  ["M9", 4.680, 163.185],
  ["M9", 4.680, 169.185],
  ["M9", 10.080, 157.185],
  ["M9", 10.080, 163.185],
  ["M9", 10.080, 169.185],
  ["M9", 15.480, 157.185],
  ["M9", 15.480, 163.185],
  ["M9", 15.480, 169.185],
  ["M9", 4.680, 207.185],
  ["M9", 4.680, 213.185],
  ["M9", 4.680, 219.185],
  ["M9", 10.080, 207.185],
  ["M9", 10.080, 213.185],
  ["M9", 10.080, 219.185],
  ["M9", 15.480, 207.185],
  ["M9", 15.480, 213.185],
  ["M9", 15.480, 219.185],
  ["M9", 53.280, 7.185],
  ["M9", 53.280, 13.185],
  ["M9", 53.280, 19.185],
  ["M9", 58.680, 7.185],
  ["M9", 58.680, 13.185],
  ["M9", 58.680, 19.185],
  ["M9", 64.080, 7.185],
  ["M9", 64.080, 13.185],
  ["M9", 64.080, 19.185],
  ["M9", 53.280, 57.185],
  ["M9", 53.280, 63.185],
  ["M9", 53.280, 69.185],
  ["M9", 58.680, 57.185],
  ["M9", 58.680, 63.185],
  ["M9", 58.680, 69.185],
  ["M9", 64.080, 57.185],
  ["M9", 64.080, 63.185],
  ["M9", 64.080, 69.185],
  ["M9", 53.280, 107.185],
  ["M9", 53.280, 113.185],
  ["M9", 53.280, 119.185],
  ["M9", 58.680, 107.185],
  ["M9", 58.680, 113.185],
  ["M9", 58.680, 119.185],
  ["M9", 64.080, 107.185],
  ["M9", 64.080, 113.185],
  ["M9", 64.080, 119.185],
  ["M9", 53.280, 157.185],
  ["M9", 53.280, 163.185],
  ["M9", 53.280, 169.185],
  ["M9", 58.680, 157.185],
  ["M9", 58.680, 163.185],
  ["M9", 58.680, 169.185],
  ["M9", 64.080, 157.185],
  ["M9", 64.080, 163.185],
  ["M9", 64.080, 169.185],
  ["M9", 53.280, 207.185],
  ["M9", 53.280, 213.185],
  ["M9", 53.280, 219.185],
  ["M9", 58.680, 207.185],
  ["M9", 58.680, 213.185],
  ["M9", 58.680, 219.185],
  ["M9", 64.080, 207.185],
  ["M9", 64.080, 213.185],
  ["M9", 64.080, 219.185],
  ["M9", 101.880, 7.185],
  ["M9", 101.880, 13.185],
  ["M9", 101.880, 19.185],
  ["M9", 107.280, 7.185],
  ["M9", 107.280, 13.185],
  ["M9", 107.280, 19.185],
  ["M9", 112.680, 7.185],
  ["M9", 112.680, 13.185],
  ["M9", 112.680, 19.185],
  ["M9", 101.880, 57.185],
  ["M9", 101.880, 63.185],
  ["M9", 101.880, 69.185],
  ["M9", 107.280, 57.185],
  ["M9", 107.280, 63.185],
  ["M9", 107.280, 69.185],
  ["M9", 112.680, 57.185],
  ["M9", 112.680, 63.185],
  ["M9", 112.680, 69.185],
  ["M9", 101.880, 107.185],
  ["M9", 101.880, 113.185],
  ["M9", 101.880, 119.185],
  ["M9", 107.280, 107.185],
  ["M9", 107.280, 113.185],
  ["M9", 107.280, 119.185],
  ["M9", 112.680, 107.185],
  ["M9", 112.680, 113.185],
  ["M9", 112.680, 119.185],
  ["M9", 101.880, 157.185],
  ["M9", 101.880, 163.185],
  ["M9", 101.880, 169.185],
  ["M9", 107.280, 157.185],
  ["M9", 107.280, 163.185],
  ["M9", 107.280, 169.185],
  ["M9", 112.680, 157.185],
  ["M9", 112.680, 163.185],
  ["M9", 112.680, 169.185],
  ["M9", 101.880, 207.185],
  ["M9", 101.880, 213.185],
  ["M9", 101.880, 219.185],
  ["M9", 107.280, 207.185],
  ["M9", 107.280, 213.185],
  ["M9", 107.280, 219.185],
  ["M9", 112.680, 207.185],
  ["M9", 112.680, 213.185],
  ["M9", 112.680, 219.185],
  ["M9", 155.880, 7.185],
  ["M9", 155.880, 13.185],
  ["M9", 155.880, 19.185],
  ["M9", 161.280, 7.185],
  ["M9", 161.280, 13.185],
  ["M9", 161.280, 19.185],
  ["M9", 166.680, 7.185],
  ["M9", 166.680, 13.185],
  ["M9", 166.680, 19.185],
  ["M9", 155.880, 57.185],
  ["M9", 155.880, 63.185],
  ["M9", 155.880, 69.185],
  ["M9", 161.280, 57.185],
  ["M9", 161.280, 63.185],
  ["M9", 161.280, 69.185],
  ["M9", 166.680, 57.185],
  ["M9", 166.680, 63.185],
  ["M9", 166.680, 69.185],
  ["M9", 155.880, 107.185],
  ["M9", 155.880, 113.185],
  ["M9", 155.880, 119.185],
  ["M9", 161.280, 107.185],
  ["M9", 161.280, 113.185],
  ["M9", 161.280, 119.185],
  ["M9", 166.680, 107.185],
  ["M9", 166.680, 113.185],
  ["M9", 166.680, 119.185],
  ["M9", 155.880, 157.185],
  ["M9", 155.880, 163.185],
  ["M9", 155.880, 169.185],
  ["M9", 161.280, 157.185],
  ["M9", 161.280, 163.185],
  ["M9", 161.280, 169.185],
  ["M9", 166.680, 157.185],
  ["M9", 166.680, 163.185],
  ["M9", 166.680, 169.185],
  ["M9", 155.880, 207.185],
  ["M9", 155.880, 213.185],
  ["M9", 155.880, 219.185],
  ["M9", 161.280, 207.185],
  ["M9", 161.280, 213.185],
  ["M9", 161.280, 219.185],
  ["M9", 166.680, 207.185],
  ["M9", 166.680, 213.185],
  ["M9", 166.680, 219.185],
  ["M9", 204.480, 7.185],
  ["M9", 204.480, 13.185],
  ["M9", 204.480, 19.185],
  ["M9", 209.880, 7.185],
  ["M9", 209.880, 13.185],
  ["M9", 209.880, 19.185],
  ["M9", 215.280, 7.185],
  ["M9", 215.280, 13.185],
  ["M9", 215.280, 19.185],
  ["M9", 204.480, 57.185],
  ["M9", 204.480, 63.185],
  ["M9", 204.480, 69.185],
  ["M9", 209.880, 57.185],
  ["M9", 209.880, 63.185],
  ["M9", 209.880, 69.185],
  ["M9", 215.280, 57.185],
  ["M9", 215.280, 63.185],
  ["M9", 215.280, 69.185],
  ["M9", 204.480, 107.185],
  ["M9", 204.480, 113.185],
  ["M9", 204.480, 119.185],
  ["M9", 209.880, 107.185],
  ["M9", 209.880, 113.185],
  ["M9", 209.880, 119.185],
  ["M9", 215.280, 107.185],
  ["M9", 215.280, 113.185],
  ["M9", 215.280, 119.185],
  ["M9", 204.480, 157.185],
  ["M9", 204.480, 163.185],
  ["M9", 204.480, 169.185],
  ["M9", 209.880, 157.185],
  ["M9", 209.880, 163.185],
  ["M9", 209.880, 169.185],
  ["M9", 215.280, 157.185],
  ["M9", 215.280, 163.185],
  ["M9", 215.280, 169.185],
  ["M9", 204.480, 207.185],
  ["M9", 204.480, 213.185],
  ["M9", 204.480, 219.185],
  ["M9", 209.880, 207.185],
  ["M9", 209.880, 213.185],
  ["M9", 209.880, 219.185],
  ["M9", 215.280, 207.185],
  ["M9", 215.280, 213.185],
  ["M9", 215.280, 219.185],
  ["M9", 253.080, 7.185],
  ["M9", 253.080, 13.185],
  ["M9", 253.080, 19.185],
  ["M9", 258.480, 7.185],
  ["M9", 258.480, 13.185],
  ["M9", 258.480, 19.185],
  ["M9", 263.880, 7.185],
  ["M9", 263.880, 13.185],
  ["M9", 263.880, 19.185],
  ["M9", 253.080, 57.185],
  ["M9", 253.080, 63.185],
  ["M9", 253.080, 69.185],
  ["M9", 258.480, 57.185],
  ["M9", 258.480, 63.185],
  ["M9", 258.480, 69.185],
  ["M9", 263.880, 57.185],
  ["M9", 263.880, 63.185],
  ["M9", 263.880, 69.185],
  ["M9", 253.080, 107.185],
  ["M9", 253.080, 113.185],
  ["M9", 253.080, 119.185],
  ["M9", 258.480, 107.185],
  ["M9", 258.480, 113.185],
  ["M9", 258.480, 119.185],
  ["M9", 263.880, 107.185],
  ["M9", 263.880, 113.185],
  ["M9", 263.880, 119.185],
  ["M9", 253.080, 157.185],
  ["M9", 253.080, 163.185],
  ["M9", 253.080, 169.185],
  ["M9", 258.480, 157.185],
  ["M9", 258.480, 163.185],
  ["M9", 258.480, 169.185],
  ["M9", 263.880, 157.185],
  ["M9", 263.880, 163.185],
  ["M9", 263.880, 169.185],
  ["M9", 253.080, 207.185],
  ["M9", 253.080, 213.185],
  ["M9", 253.080, 219.185],
  ["M9", 258.480, 207.185],
  ["M9", 258.480, 213.185],
  ["M9", 258.480, 219.185],
  ["M9", 263.880, 207.185],
  ["M9", 263.880, 213.185],
  ["M9", 263.880, 219.185],
  ["M9", 301.680, 7.185],
  ["M9", 301.680, 13.185],
  ["M9", 301.680, 19.185],
  ["M9", 307.080, 7.185],
  ["M9", 307.080, 13.185],
  ["M9", 307.080, 19.185],
  ["M9", 312.480, 7.185],
  ["M9", 312.480, 13.185],
  ["M9", 312.480, 19.185],
  ["M9", 301.680, 57.185],
  ["M9", 301.680, 63.185],
  ["M9", 301.680, 69.185],
  ["M9", 307.080, 57.185],
  ["M9", 307.080, 63.185],
  ["M9", 307.080, 69.185],
  ["M9", 312.480, 57.185],
  ["M9", 312.480, 63.185],
  ["M9", 312.480, 69.185],
  ["M9", 301.680, 107.185],
  ["M9", 301.680, 113.185],
  ["M9", 301.680, 119.185],
  ["M9", 307.080, 107.185],
  ["M9", 307.080, 113.185],
  ["M9", 307.080, 119.185],
  ["M9", 312.480, 107.185],
  ["M9", 312.480, 113.185],
  ["M9", 312.480, 119.185],
  ["M9", 301.680, 157.185],
  ["M9", 301.680, 163.185],
  ["M9", 301.680, 169.185],
  ["M9", 307.080, 157.185],
  ["M9", 307.080, 163.185],
  ["M9", 307.080, 169.185],
  ["M9", 312.480, 157.185],
  ["M9", 312.480, 163.185],
  ["M9", 312.480, 169.185],
  ["M9", 301.680, 207.185],
  ["M9", 301.680, 213.185],
  ["M9", 301.680, 219.185],
  ["M9", 307.080, 207.185],
  ["M9", 307.080, 213.185],
  ["M9", 307.080, 219.185],
  ["M9", 312.480, 207.185],
  ["M9", 312.480, 213.185],
  ["M9", 312.480, 219.185],
  ["M9", 355.680, 7.185],
  ["M9", 355.680, 13.185],
  ["M9", 355.680, 19.185],
  ["M9", 361.080, 7.185],
  ["M9", 361.080, 13.185],
  ["M9", 361.080, 19.185],
  ["M9", 366.480, 7.185],
  ["M9", 366.480, 13.185],
  ["M9", 366.480, 19.185],
  ["M9", 355.680, 57.185],
  ["M9", 355.680, 63.185],
  ["M9", 355.680, 69.185],
  ["M9", 361.080, 57.185],
  ["M9", 361.080, 63.185],
  ["M9", 361.080, 69.185],
  ["M9", 366.480, 57.185],
  ["M9", 366.480, 63.185],
  ["M9", 366.480, 69.185],
  ["M9", 355.680, 107.185],
  ["M9", 355.680, 113.185],
  ["M9", 355.680, 119.185],
  ["M9", 361.080, 107.185],
  ["M9", 361.080, 113.185],
  ["M9", 361.080, 119.185],
  ["M9", 366.480, 107.185],
  ["M9", 366.480, 113.185],
  ["M9", 366.480, 119.185],
  ["M9", 355.680, 157.185],
  ["M9", 355.680, 163.185],
  ["M9", 355.680, 169.185],
  ["M9", 361.080, 157.185],
  ["M9", 361.080, 163.185],
  ["M9", 361.080, 169.185],
  ["M9", 366.480, 157.185],
  ["M9", 366.480, 163.185],
  ["M9", 366.480, 169.185],
  ["M9", 355.680, 207.185],
  ["M9", 355.680, 213.185],
  ["M9", 355.680, 219.185],
  ["M9", 361.080, 207.185],
  ["M9", 361.080, 213.185],
  ["M9", 361.080, 219.185],
  ["M9", 366.480, 207.185],
  ["M9", 366.480, 213.185],
  ["M9", 366.480, 219.185],
]
sources.VSS = [
  ["M9", 29.080, 32.185],
  ["M9", 29.080, 38.185],
  ["M9", 29.080, 44.185],
  ["M9", 34.480, 32.185],
  ["M9", 34.480, 38.185],
  ["M9", 34.480, 44.185],
  ["M9", 39.880, 32.185],
  ["M9", 39.880, 38.185],
  ["M9", 39.880, 44.185],
  ["M9", 29.080, 82.185],
  ["M9", 29.080, 88.185],
  ["M9", 29.080, 94.185],
  ["M9", 34.480, 82.185],
  ["M9", 34.480, 88.185],
  ["M9", 34.480, 94.185],
  ["M9", 39.880, 82.185],
  ["M9", 39.880, 88.185],
  ["M9", 39.880, 94.185],
  ["M9", 29.080, 132.185],
  ["M9", 29.080, 138.185],
  ["M9", 29.080, 144.185],
  ["M9", 34.480, 132.185],
  ["M9", 34.480, 138.185],
  ["M9", 34.480, 144.185],
  ["M9", 39.880, 132.185],
  ["M9", 39.880, 138.185],
  ["M9", 39.880, 144.185],
  ["M9", 29.080, 182.185],
  ["M9", 29.080, 188.185],
  ["M9", 29.080, 194.185],
  ["M9", 34.480, 182.185],
  ["M9", 34.480, 188.185],
  ["M9", 34.480, 194.185],
  ["M9", 39.880, 182.185],
  ["M9", 39.880, 188.185],
  ["M9", 39.880, 194.185],
  ["M9", 29.080, 232.185],
  ["M9", 29.080, 238.185],
  ["M9", 29.080, 244.185],
  ["M9", 34.480, 232.185],
  ["M9", 34.480, 238.185],
  ["M9", 34.480, 244.185],
  ["M9", 39.880, 232.185],
  ["M9", 39.880, 238.185],
  ["M9", 39.880, 244.185],
  ["M9", 77.680, 32.185],
  ["M9", 77.680, 38.185],
  ["M9", 77.680, 44.185],
  ["M9", 83.080, 32.185],
  ["M9", 83.080, 38.185],
  ["M9", 83.080, 44.185],
  ["M9", 88.480, 32.185],
  ["M9", 88.480, 38.185],
  ["M9", 88.480, 44.185],
  ["M9", 77.680, 82.185],
  ["M9", 77.680, 88.185],
  ["M9", 77.680, 94.185],
  ["M9", 83.080, 82.185],
  ["M9", 83.080, 88.185],
  ["M9", 83.080, 94.185],
  ["M9", 88.480, 82.185],
  ["M9", 88.480, 88.185],
  ["M9", 88.480, 94.185],
  ["M9", 77.680, 132.185],
  ["M9", 77.680, 138.185],
  ["M9", 77.680, 144.185],
  ["M9", 83.080, 132.185],
  ["M9", 83.080, 138.185],
  ["M9", 83.080, 144.185],
  ["M9", 88.480, 132.185],
  ["M9", 88.480, 138.185],
  ["M9", 88.480, 144.185],
  ["M9", 77.680, 182.185],
  ["M9", 77.680, 188.185],
  ["M9", 77.680, 194.185],
  ["M9", 83.080, 182.185],
  ["M9", 83.080, 188.185],
  ["M9", 83.080, 194.185],
  ["M9", 88.480, 182.185],
  ["M9", 88.480, 188.185],
  ["M9", 88.480, 194.185],
  ["M9", 77.680, 232.185],
  ["M9", 77.680, 238.185],
  ["M9", 77.680, 244.185],
  ["M9", 83.080, 232.185],
  ["M9", 83.080, 238.185],
  ["M9", 83.080, 244.185],
  ["M9", 88.480, 232.185],
  ["M9", 88.480, 238.185],
  ["M9", 88.480, 244.185],
  ["M9", 126.280, 32.185],
  ["M9", 126.280, 38.185],
  ["M9", 126.280, 44.185],
  ["M9", 131.680, 32.185],
  ["M9", 131.680, 38.185],
  ["M9", 131.680, 44.185],
  ["M9", 137.080, 32.185],
  ["M9", 137.080, 38.185],
  ["M9", 137.080, 44.185],
  ["M9", 126.280, 82.185],
  ["M9", 126.280, 88.185],
  ["M9", 126.280, 94.185],
  ["M9", 131.680, 82.185],
  ["M9", 131.680, 88.185],
  ["M9", 131.680, 94.185],
  ["M9", 137.080, 82.185],
  ["M9", 137.080, 88.185],
  ["M9", 137.080, 94.185],
  ["M9", 126.280, 132.185],
  ["M9", 126.280, 138.185],
  ["M9", 126.280, 144.185],
  ["M9", 131.680, 132.185],
  ["M9", 131.680, 138.185],
  ["M9", 131.680, 144.185],
  ["M9", 137.080, 132.185],
  ["M9", 137.080, 138.185],
  ["M9", 137.080, 144.185],
  ["M9", 126.280, 182.185],
  ["M9", 126.280, 188.185],
  ["M9", 126.280, 194.185],
  ["M9", 131.680, 182.185],
  ["M9", 131.680, 188.185],
  ["M9", 131.680, 194.185],
  ["M9", 137.080, 182.185],
  ["M9", 137.080, 188.185],
  ["M9", 137.080, 194.185],
  ["M9", 126.280, 232.185],
  ["M9", 126.280, 238.185],
  ["M9", 126.280, 244.185],
  ["M9", 131.680, 232.185],
  ["M9", 131.680, 238.185],
  ["M9", 131.680, 244.185],
  ["M9", 137.080, 232.185],
  ["M9", 137.080, 238.185],
  ["M9", 137.080, 244.185],
  ["M9", 180.280, 32.185],
  ["M9", 180.280, 38.185],
  ["M9", 180.280, 44.185],
  ["M9", 185.680, 32.185],
  ["M9", 185.680, 38.185],
  ["M9", 185.680, 44.185],
  ["M9", 191.080, 32.185],
  ["M9", 191.080, 38.185],
  ["M9", 191.080, 44.185],
  ["M9", 180.280, 82.185],
  ["M9", 180.280, 88.185],
  ["M9", 180.280, 94.185],
  ["M9", 185.680, 82.185],
  ["M9", 185.680, 88.185],
  ["M9", 185.680, 94.185],
  ["M9", 191.080, 82.185],
  ["M9", 191.080, 88.185],
  ["M9", 191.080, 94.185],
  ["M9", 180.280, 132.185],
  ["M9", 180.280, 138.185],
  ["M9", 180.280, 144.185],
  ["M9", 185.680, 132.185],
  ["M9", 185.680, 138.185],
  ["M9", 185.680, 144.185],
  ["M9", 191.080, 132.185],
  ["M9", 191.080, 138.185],
  ["M9", 191.080, 144.185],
  ["M9", 180.280, 182.185],
  ["M9", 180.280, 188.185],
  ["M9", 180.280, 194.185],
  ["M9", 185.680, 182.185],
  ["M9", 185.680, 188.185],
  ["M9", 185.680, 194.185],
  ["M9", 191.080, 182.185],
  ["M9", 191.080, 188.185],
  ["M9", 191.080, 194.185],
  ["M9", 180.280, 232.185],
  ["M9", 180.280, 238.185],
  ["M9", 180.280, 244.185],
  ["M9", 185.680, 232.185],
  ["M9", 185.680, 238.185],
  ["M9", 185.680, 244.185],
  ["M9", 191.080, 232.185],
  ["M9", 191.080, 238.185],
  ["M9", 191.080, 244.185],
  ["M9", 228.880, 32.185],
  ["M9", 228.880, 38.185],
  ["M9", 228.880, 44.185],
  ["M9", 234.280, 32.185],
  ["M9", 234.280, 38.185],
  ["M9", 234.280, 44.185],
  ["M9", 239.680, 32.185],
  ["M9", 239.680, 38.185],
  ["M9", 239.680, 44.185],
  ["M9", 228.880, 82.185],
  ["M9", 228.880, 88.185],
  ["M9", 228.880, 94.185],
  ["M9", 234.280, 82.185],
  ["M9", 234.280, 88.185],
  ["M9", 234.280, 94.185],
  ["M9", 239.680, 82.185],
  ["M9", 239.680, 88.185],
  ["M9", 239.680, 94.185],
  ["M9", 228.880, 132.185],
  ["M9", 228.880, 138.185],
  ["M9", 228.880, 144.185],
  ["M9", 234.280, 132.185],
  ["M9", 234.280, 138.185],
  ["M9", 234.280, 144.185],
  ["M9", 239.680, 132.185],
  ["M9", 239.680, 138.185],
  ["M9", 239.680, 144.185],
  ["M9", 228.880, 182.185],
  ["M9", 228.880, 188.185],
  ["M9", 228.880, 194.185],
  ["M9", 234.280, 182.185],
  ["M9", 234.280, 188.185],
  ["M9", 234.280, 194.185],
  ["M9", 239.680, 182.185],
  ["M9", 239.680, 188.185],
  ["M9", 239.680, 194.185],
  ["M9", 228.880, 232.185],
  ["M9", 228.880, 238.185],
  ["M9", 228.880, 244.185],
  ["M9", 234.280, 232.185],
  ["M9", 234.280, 238.185],
  ["M9", 234.280, 244.185],
  ["M9", 239.680, 232.185],
  ["M9", 239.680, 238.185],
  ["M9", 239.680, 244.185],
  ["M9", 277.480, 32.185],
  ["M9", 277.480, 38.185],
  ["M9", 277.480, 44.185],
  ["M9", 282.880, 32.185],
  ["M9", 282.880, 38.185],
  ["M9", 282.880, 44.185],
  ["M9", 288.280, 32.185],
  ["M9", 288.280, 38.185],
  ["M9", 288.280, 44.185],
  ["M9", 277.480, 82.185],
  ["M9", 277.480, 88.185],
  ["M9", 277.480, 94.185],
  ["M9", 282.880, 82.185],
  ["M9", 282.880, 88.185],
  ["M9", 282.880, 94.185],
  ["M9", 288.280, 82.185],
  ["M9", 288.280, 88.185],
  ["M9", 288.280, 94.185],
  ["M9", 277.480, 132.185],
  ["M9", 277.480, 138.185],
  ["M9", 277.480, 144.185],
  ["M9", 282.880, 132.185],
  ["M9", 282.880, 138.185],
  ["M9", 282.880, 144.185],
  ["M9", 288.280, 132.185],
  ["M9", 288.280, 138.185],
  ["M9", 288.280, 144.185],
  ["M9", 277.480, 182.185],
  ["M9", 277.480, 188.185],
  ["M9", 277.480, 194.185],
  ["M9", 282.880, 182.185],
  ["M9", 282.880, 188.185],
  ["M9", 282.880, 194.185],
  ["M9", 288.280, 182.185],
  ["M9", 288.280, 188.185],
  ["M9", 288.280, 194.185],
  ["M9", 277.480, 232.185],
  ["M9", 277.480, 238.185],
  ["M9", 277.480, 244.185],
  ["M9", 282.880, 232.185],
  ["M9", 282.880, 238.185],
  ["M9", 282.880, 244.185],
  ["M9", 288.280, 232.185],
  ["M9", 288.280, 238.185],
  ["M9", 288.280, 244.185],
  ["M9", 326.080, 32.185],
  ["M9", 326.080, 38.185],
  ["M9", 326.080, 44.185],
  ["M9", 331.480, 32.185],
  ["M9", 331.480, 38.185],
  ["M9", 331.480, 44.185],
  ["M9", 336.880, 32.185],
  ["M9", 336.880, 38.185],
  ["M9", 336.880, 44.185],
  ["M9", 326.080, 82.185],
  ["M9", 326.080, 88.185],
  ["M9", 326.080, 94.185],
  ["M9", 331.480, 82.185],
  ["M9", 331.480, 88.185],
  ["M9", 331.480, 94.185],
  ["M9", 336.880, 82.185],
  ["M9", 336.880, 88.185],
  ["M9", 336.880, 94.185],
  ["M9", 326.080, 132.185],
  ["M9", 326.080, 138.185],
  ["M9", 326.080, 144.185],
  ["M9", 331.480, 132.185],
  ["M9", 331.480, 138.185],
  ["M9", 331.480, 144.185],
  ["M9", 336.880, 132.185],
  ["M9", 336.880, 138.185],
  ["M9", 336.880, 144.185],
  ["M9", 326.080, 182.185],
  ["M9", 326.080, 188.185],
  ["M9", 326.080, 194.185],
  ["M9", 331.480, 182.185],
  ["M9", 331.480, 188.185],
  ["M9", 331.480, 194.185],
  ["M9", 336.880, 182.185],
  ["M9", 336.880, 188.185],
  ["M9", 336.880, 194.185],
  ["M9", 326.080, 232.185],
  ["M9", 326.080, 238.185],
  ["M9", 326.080, 244.185],
  ["M9", 331.480, 232.185],
  ["M9", 331.480, 238.185],
  ["M9", 331.480, 244.185],
  ["M9", 336.880, 232.185],
  ["M9", 336.880, 238.185],
  ["M9", 336.880, 244.185],
  ["M9", 380.080, 32.185],
  ["M9", 380.080, 38.185],
  ["M9", 380.080, 44.185],
  ["M9", 385.480, 32.185],
  ["M9", 385.480, 38.185],
  ["M9", 385.480, 44.185],
  ["M9", 390.880, 32.185],
  ["M9", 390.880, 38.185],
  ["M9", 390.880, 44.185],
  ["M9", 380.080, 82.185],
  ["M9", 380.080, 88.185],
  ["M9", 380.080, 94.185],
  ["M9", 385.480, 82.185],
  ["M9", 385.480, 88.185],
  ["M9", 385.480, 94.185],
  ["M9", 390.880, 82.185],
  ["M9", 390.880, 88.185],
  ["M9", 390.880, 94.185],
  ["M9", 380.080, 132.185],
  ["M9", 380.080, 138.185],
  ["M9", 380.080, 144.185],
  ["M9", 385.480, 132.185],
  ["M9", 385.480, 138.185],
  ["M9", 385.480, 144.185],
  ["M9", 390.880, 132.185],
  ["M9", 390.880, 138.185],
  ["M9", 390.880, 144.185],
  ["M9", 380.080, 182.185],
  ["M9", 380.080, 188.185],
  ["M9", 380.080, 194.185],
  ["M9", 385.480, 182.185],
  ["M9", 385.480, 188.185],
  ["M9", 385.480, 194.185],
  ["M9", 390.880, 182.185],
  ["M9", 390.880, 188.185],
  ["M9", 390.880, 194.185],
  ["M9", 380.080, 232.185],
  ["M9", 380.080, 238.185],
  ["M9", 380.080, 244.185],
  ["M9", 385.480, 232.185],
  ["M9", 385.480, 238.185],
  ["M9", 385.480, 244.185],
  ["M9", 390.880, 232.185],
  ["M9", 390.880, 238.185],
  ["M9", 390.880, 244.185],
]
