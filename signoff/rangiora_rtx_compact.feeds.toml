# Feed points for static IR drop, written by scripts/feed_points.py; do not edit
# The top's M8 straps of each rail are taken 40.0 um apart, crossing the block's M7 straps

[power.sources]
VDD = [
  ["M7", 9.560, 10.000],
  ["M7", 9.560, 50.000],
  ["M7", 9.560, 90.000],
  ["M7", 9.560, 130.000],
  ["M7", 9.560, 170.000],
  ["M7", 9.560, 210.000],
  ["M7", 9.560, 250.000],
  ["M7", 9.560, 290.000],
  ["M7", 20.360, 10.000],
  ["M7", 20.360, 50.000],
  ["M7", 20.360, 90.000],
  ["M7", 20.360, 130.000],
  ["M7", 20.360, 170.000],
  ["M7", 20.360, 210.000],
  ["M7", 20.360, 250.000],
  ["M7", 20.360, 290.000],
  ["M7", 31.160, 10.000],
  ["M7", 31.160, 50.000],
  ["M7", 31.160, 90.000],
  ["M7", 31.160, 130.000],
  ["M7", 31.160, 170.000],
  ["M7", 31.160, 210.000],
  ["M7", 31.160, 250.000],
  ["M7", 31.160, 290.000],
  ["M7", 41.960, 10.000],
  ["M7", 41.960, 50.000],
  ["M7", 41.960, 90.000],
  ["M7", 41.960, 130.000],
  ["M7", 41.960, 170.000],
  ["M7", 41.960, 210.000],
  ["M7", 41.960, 250.000],
  ["M7", 41.960, 290.000],
  ["M7", 52.760, 10.000],
  ["M7", 52.760, 50.000],
  ["M7", 52.760, 90.000],
  ["M7", 52.760, 130.000],
  ["M7", 52.760, 170.000],
  ["M7", 52.760, 210.000],
  ["M7", 52.760, 250.000],
  ["M7", 52.760, 290.000],
  ["M7", 63.560, 10.000],
  ["M7", 63.560, 50.000],
  ["M7", 63.560, 90.000],
  ["M7", 63.560, 130.000],
  ["M7", 63.560, 170.000],
  ["M7", 63.560, 210.000],
  ["M7", 63.560, 250.000],
  ["M7", 63.560, 290.000],
  ["M7", 74.360, 10.000],
  ["M7", 74.360, 50.000],
  ["M7", 74.360, 90.000],
  ["M7", 74.360, 130.000],
  ["M7", 74.360, 170.000],
  ["M7", 74.360, 210.000],
  ["M7", 74.360, 250.000],
  ["M7", 74.360, 290.000],
  ["M7", 85.160, 10.000],
  ["M7", 85.160, 50.000],
  ["M7", 85.160, 90.000],
  ["M7", 85.160, 130.000],
  ["M7", 85.160, 170.000],
  ["M7", 85.160, 210.000],
  ["M7", 85.160, 250.000],
  ["M7", 85.160, 290.000],
  ["M7", 95.960, 10.000],
  ["M7", 95.960, 50.000],
  ["M7", 95.960, 90.000],
  ["M7", 95.960, 130.000],
  ["M7", 95.960, 170.000],
  ["M7", 95.960, 210.000],
  ["M7", 95.960, 250.000],
  ["M7", 95.960, 290.000],
  ["M7", 106.760, 10.000],
  ["M7", 106.760, 50.000],
  ["M7", 106.760, 90.000],
  ["M7", 106.760, 130.000],
  ["M7", 106.760, 170.000],
  ["M7", 106.760, 210.000],
  ["M7", 106.760, 250.000],
  ["M7", 106.760, 290.000],
  ["M7", 117.560, 10.000],
  ["M7", 117.560, 50.000],
  ["M7", 117.560, 90.000],
  ["M7", 117.560, 130.000],
  ["M7", 117.560, 170.000],
  ["M7", 117.560, 210.000],
  ["M7", 117.560, 250.000],
  ["M7", 117.560, 290.000],
  ["M7", 128.360, 10.000],
  ["M7", 128.360, 50.000],
  ["M7", 128.360, 90.000],
  ["M7", 128.360, 130.000],
  ["M7", 128.360, 170.000],
  ["M7", 128.360, 210.000],
  ["M7", 128.360, 250.000],
  ["M7", 128.360, 290.000],
  ["M7", 139.160, 10.000],
  ["M7", 139.160, 50.000],
  ["M7", 139.160, 90.000],
  ["M7", 139.160, 130.000],
  ["M7", 139.160, 170.000],
  ["M7", 139.160, 210.000],
  ["M7", 139.160, 250.000],
  ["M7", 139.160, 290.000],
  ["M7", 149.960, 10.000],
  ["M7", 149.960, 50.000],
  ["M7", 149.960, 90.000],
  ["M7", 149.960, 130.000],
  ["M7", 149.960, 170.000],
  ["M7", 149.960, 210.000],
  ["M7", 149.960, 250.000],
  ["M7", 149.960, 290.000],
  ["M7", 160.760, 10.000],
  ["M7", 160.760, 50.000],
  ["M7", 160.760, 90.000],
  ["M7", 160.760, 130.000],
  ["M7", 160.760, 170.000],
  ["M7", 160.760, 210.000],
  ["M7", 160.760, 250.000],
  ["M7", 160.760, 290.000],
  ["M7", 171.560, 10.000],
  ["M7", 171.560, 50.000],
  ["M7", 171.560, 90.000],
  ["M7", 171.560, 130.000],
  ["M7", 171.560, 170.000],
  ["M7", 171.560, 210.000],
  ["M7", 171.560, 250.000],
  ["M7", 171.560, 290.000],
  ["M7", 182.360, 10.000],
  ["M7", 182.360, 50.000],
  ["M7", 182.360, 90.000],
  ["M7", 182.360, 130.000],
  ["M7", 182.360, 170.000],
  ["M7", 182.360, 210.000],
  ["M7", 182.360, 250.000],
  ["M7", 182.360, 290.000],
  ["M7", 193.160, 10.000],
  ["M7", 193.160, 50.000],
  ["M7", 193.160, 90.000],
  ["M7", 193.160, 130.000],
  ["M7", 193.160, 170.000],
  ["M7", 193.160, 210.000],
  ["M7", 193.160, 250.000],
  ["M7", 193.160, 290.000],
  ["M7", 203.960, 10.000],
  ["M7", 203.960, 50.000],
  ["M7", 203.960, 90.000],
  ["M7", 203.960, 130.000],
  ["M7", 203.960, 170.000],
  ["M7", 203.960, 210.000],
  ["M7", 203.960, 250.000],
  ["M7", 203.960, 290.000],
  ["M7", 214.760, 10.000],
  ["M7", 214.760, 50.000],
  ["M7", 214.760, 90.000],
  ["M7", 214.760, 130.000],
  ["M7", 214.760, 170.000],
  ["M7", 214.760, 210.000],
  ["M7", 214.760, 250.000],
  ["M7", 214.760, 290.000],
  ["M7", 225.560, 10.000],
  ["M7", 225.560, 50.000],
  ["M7", 225.560, 90.000],
  ["M7", 225.560, 130.000],
  ["M7", 225.560, 170.000],
  ["M7", 225.560, 210.000],
  ["M7", 225.560, 250.000],
  ["M7", 225.560, 290.000],
]
VSS = [
  ["M7", 4.160, 30.000],
  ["M7", 4.160, 70.000],
  ["M7", 4.160, 110.000],
  ["M7", 4.160, 150.000],
  ["M7", 4.160, 190.000],
  ["M7", 4.160, 230.000],
  ["M7", 4.160, 270.000],
  ["M7", 14.960, 30.000],
  ["M7", 14.960, 70.000],
  ["M7", 14.960, 110.000],
  ["M7", 14.960, 150.000],
  ["M7", 14.960, 190.000],
  ["M7", 14.960, 230.000],
  ["M7", 14.960, 270.000],
  ["M7", 25.760, 30.000],
  ["M7", 25.760, 70.000],
  ["M7", 25.760, 110.000],
  ["M7", 25.760, 150.000],
  ["M7", 25.760, 190.000],
  ["M7", 25.760, 230.000],
  ["M7", 25.760, 270.000],
  ["M7", 36.560, 30.000],
  ["M7", 36.560, 70.000],
  ["M7", 36.560, 110.000],
  ["M7", 36.560, 150.000],
  ["M7", 36.560, 190.000],
  ["M7", 36.560, 230.000],
  ["M7", 36.560, 270.000],
  ["M7", 47.360, 30.000],
  ["M7", 47.360, 70.000],
  ["M7", 47.360, 110.000],
  ["M7", 47.360, 150.000],
  ["M7", 47.360, 190.000],
  ["M7", 47.360, 230.000],
  ["M7", 47.360, 270.000],
  ["M7", 58.160, 30.000],
  ["M7", 58.160, 70.000],
  ["M7", 58.160, 110.000],
  ["M7", 58.160, 150.000],
  ["M7", 58.160, 190.000],
  ["M7", 58.160, 230.000],
  ["M7", 58.160, 270.000],
  ["M7", 68.960, 30.000],
  ["M7", 68.960, 70.000],
  ["M7", 68.960, 110.000],
  ["M7", 68.960, 150.000],
  ["M7", 68.960, 190.000],
  ["M7", 68.960, 230.000],
  ["M7", 68.960, 270.000],
  ["M7", 79.760, 30.000],
  ["M7", 79.760, 70.000],
  ["M7", 79.760, 110.000],
  ["M7", 79.760, 150.000],
  ["M7", 79.760, 190.000],
  ["M7", 79.760, 230.000],
  ["M7", 79.760, 270.000],
  ["M7", 90.560, 30.000],
  ["M7", 90.560, 70.000],
  ["M7", 90.560, 110.000],
  ["M7", 90.560, 150.000],
  ["M7", 90.560, 190.000],
  ["M7", 90.560, 230.000],
  ["M7", 90.560, 270.000],
  ["M7", 101.360, 30.000],
  ["M7", 101.360, 70.000],
  ["M7", 101.360, 110.000],
  ["M7", 101.360, 150.000],
  ["M7", 101.360, 190.000],
  ["M7", 101.360, 230.000],
  ["M7", 101.360, 270.000],
  ["M7", 112.160, 30.000],
  ["M7", 112.160, 70.000],
  ["M7", 112.160, 110.000],
  ["M7", 112.160, 150.000],
  ["M7", 112.160, 190.000],
  ["M7", 112.160, 230.000],
  ["M7", 112.160, 270.000],
  ["M7", 122.960, 30.000],
  ["M7", 122.960, 70.000],
  ["M7", 122.960, 110.000],
  ["M7", 122.960, 150.000],
  ["M7", 122.960, 190.000],
  ["M7", 122.960, 230.000],
  ["M7", 122.960, 270.000],
  ["M7", 133.760, 30.000],
  ["M7", 133.760, 70.000],
  ["M7", 133.760, 110.000],
  ["M7", 133.760, 150.000],
  ["M7", 133.760, 190.000],
  ["M7", 133.760, 230.000],
  ["M7", 133.760, 270.000],
  ["M7", 144.560, 30.000],
  ["M7", 144.560, 70.000],
  ["M7", 144.560, 110.000],
  ["M7", 144.560, 150.000],
  ["M7", 144.560, 190.000],
  ["M7", 144.560, 230.000],
  ["M7", 144.560, 270.000],
  ["M7", 155.360, 30.000],
  ["M7", 155.360, 70.000],
  ["M7", 155.360, 110.000],
  ["M7", 155.360, 150.000],
  ["M7", 155.360, 190.000],
  ["M7", 155.360, 230.000],
  ["M7", 155.360, 270.000],
  ["M7", 166.160, 30.000],
  ["M7", 166.160, 70.000],
  ["M7", 166.160, 110.000],
  ["M7", 166.160, 150.000],
  ["M7", 166.160, 190.000],
  ["M7", 166.160, 230.000],
  ["M7", 166.160, 270.000],
  ["M7", 176.960, 30.000],
  ["M7", 176.960, 70.000],
  ["M7", 176.960, 110.000],
  ["M7", 176.960, 150.000],
  ["M7", 176.960, 190.000],
  ["M7", 176.960, 230.000],
  ["M7", 176.960, 270.000],
  ["M7", 187.760, 30.000],
  ["M7", 187.760, 70.000],
  ["M7", 187.760, 110.000],
  ["M7", 187.760, 150.000],
  ["M7", 187.760, 190.000],
  ["M7", 187.760, 230.000],
  ["M7", 187.760, 270.000],
  ["M7", 198.560, 30.000],
  ["M7", 198.560, 70.000],
  ["M7", 198.560, 110.000],
  ["M7", 198.560, 150.000],
  ["M7", 198.560, 190.000],
  ["M7", 198.560, 230.000],
  ["M7", 198.560, 270.000],
  ["M7", 209.360, 30.000],
  ["M7", 209.360, 70.000],
  ["M7", 209.360, 110.000],
  ["M7", 209.360, 150.000],
  ["M7", 209.360, 190.000],
  ["M7", 209.360, 230.000],
  ["M7", 209.360, 270.000],
  ["M7", 220.160, 30.000],
  ["M7", 220.160, 70.000],
  ["M7", 220.160, 110.000],
  ["M7", 220.160, 150.000],
  ["M7", 220.160, 190.000],
  ["M7", 220.160, 230.000],
  ["M7", 220.160, 270.000],
]
