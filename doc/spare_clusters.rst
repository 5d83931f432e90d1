.. Written by scripts/spares_table.py (make spares-table) from the 1.2 layout; do not edit.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Region
     - x (um)
     - y (um)
     - Cells
     - Registers
   * - 01
     - west strip
     - 10.0 to 13.4
     - 208.4 to 210.3
     - 18
     - 2 on ``clk``, chain 11
   * - 02
     - north-west
     - 69.6 to 73.0
     - 210.6 to 212.2
     - 18
     - 2 on ``clk``, chain 11
   * - 03
     - south-centre
     - 55.4 to 57.7
     - 113.1 to 115.0
     - 18
     - 2 on ``clk``, chain 10
   * - 04
     - north-east
     - 168.2 to 173.1
     - 194.4 to 198.2
     - 18
     - 2 on ``clk``, chain 3
   * - 05
     - south-east
     - 211.9 to 215.1
     - 71.5 to 72.6
     - 18
     - 2 on ``clk``, chain 6
   * - 06
     - north-centre
     - 143.0 to 146.7
     - 228.7 to 230.0
     - 16
     - none
   * - 07
     - north-east
     - 246.4 to 247.9
     - 293.8 to 295.1
     - 16
     - none
   * - 08
     - south-centre
     - 115.2 to 118.2
     - 2.2 to 3.0
     - 16
     - none
   * - 09
     - north-east
     - 259.2 to 260.9
     - 154.4 to 155.8
     - 16
     - none
   * - 10
     - north-west
     - 40.1 to 41.7
     - 298.6 to 299.7
     - 16
     - none
   * - 11
     - south-east
     - 259.1 to 260.9
     - 4.0 to 5.1
     - 16
     - none
   * - 12
     - south-east
     - 151.1 to 154.5
     - 110.2 to 111.5
     - 18
     - 2 on ``clk``, chain 12
   * - 13
     - south-centre
     - 43.7 to 45.0
     - 26.5 to 28.9
     - 18
     - 2 on ``clk``, chain 12
   * - 14
     - south-centre
     - 108.8 to 112.4
     - 159.0 to 160.7
     - 18
     - 2 on ``clk``, chain 2
   * - 15
     - north-west
     - 103.2 to 106.9
     - 276.2 to 277.6
     - 18
     - 2 on ``clk``, chain 13
   * - 16
     - north-east
     - 183.4 to 186.9
     - 271.1 to 273.2
     - 18
     - 2 on ``clk``, chain 7
   * - 17
     - south-east
     - 183.2 to 187.4
     - 16.5 to 17.8
     - 18
     - 2 on ``clk``, chain 8
   * - 18
     - north-east
     - 222.1 to 223.7
     - 227.6 to 229.0
     - 16
     - none
   * - 19
     - south-centre
     - 102.8 to 104.3
     - 82.3 to 83.7
     - 16
     - none
   * - 20
     - west strip
     - 2.3 to 3.8
     - 142.8 to 144.2
     - 16
     - none
   * - 21
     - south-east
     - 199.5 to 204.7
     - 131.2 to 132.0
     - 18
     - 2 on ``clk``, chain 5
   * - 22
     - south-centre
     - 43.7 to 45.6
     - 169.8 to 171.2
     - 16
     - none
   * - 23
     - north-centre
     - 146.8 to 149.7
     - 298.4 to 299.7
     - 18
     - 2 on ``pclk``, chain 0
   * - 24
     - south-east
     - 246.0 to 249.2
     - 102.3 to 104.2
     - 18
     - 2 on ``clk``, chain 7
   * - 25
     - north-west
     - 48.5 to 51.9
     - 249.2 to 251.4
     - 18
     - 2 on ``clk``, chain 13
   * - 26
     - north-east
     - 216.9 to 221.0
     - 173.3 to 175.8
     - 18
     - 2 on ``clk``, chain 3
   * - 27
     - south-east
     - 241.2 to 244.4
     - 43.2 to 44.5
     - 18
     - 2 on ``clk``, chain 15
   * - 28
     - north-east
     - 258.6 to 260.9
     - 209.2 to 210.1
     - 16
     - none
   * - 29
     - south-east
     - 174.8 to 176.5
     - 57.8 to 59.1
     - 18
     - 2 on ``clk``, chain 8
   * - 30
     - north-west
     - 117.1 to 121.9
     - 202.0 to 204.4
     - 18
     - 2 on ``clk``, chain 14
   * - 31
     - north-east
     - 162.4 to 166.2
     - 149.8 to 151.2
     - 18
     - 2 on ``clk``, chain 5
   * - 32
     - south-centre
     - 43.7 to 46.9
     - 75.1 to 76.1
     - 18
     - 2 on ``clk``, chain 10
   * - 33
     - north-west
     - 93.5 to 96.4
     - 236.8 to 238.4
     - 18
     - 2 on ``clk``, chain 13
   * - 34
     - south-east
     - 186.0 to 189.4
     - 94.8 to 96.7
     - 18
     - 2 on ``clk``, chain 6
   * - 35
     - west strip
     - 18.8 to 21.0
     - 268.6 to 270.3
     - 16
     - none
   * - 36
     - south-centre
     - 65.9 to 69.7
     - 2.2 to 3.0
     - 18
     - 2 on ``clk``, chain 12
   * - 37
     - south-centre
     - 114.9 to 116.7
     - 48.9 to 50.2
     - 16
     - none
   * - 38
     - north-east
     - 139.6 to 143.0
     - 176.8 to 177.9
     - 18
     - 2 on ``clk``, chain 2
   * - 39
     - south-east
     - 214.7 to 218.2
     - 2.2 to 2.4
     - 16
     - none
   * - 40
     - north-west
     - 88.9 to 93.2
     - 184.1 to 186.3
     - 18
     - 2 on ``clk``, chain 14
   * - 41
     - south-east
     - 259.0 to 260.9
     - 69.9 to 71.5
     - 18
     - 2 on ``clk``, chain 15
   * - 42
     - north-centre
     - 128.0 to 130.7
     - 254.9 to 256.5
     - 16
     - none
   * - 43
     - west strip
     - 2.3 to 4.6
     - 243.5 to 245.2
     - 18
     - 2 on ``clk``, chain 11
   * - 44
     - north-east
     - 181.3 to 185.5
     - 224.4 to 226.8
     - 18
     - 2 on ``clk``, chain 4
   * - 45
     - south-centre
     - 102.8 to 104.5
     - 124.7 to 125.8
     - 16
     - none
   * - 46
     - north-east
     - 222.2 to 223.7
     - 274.9 to 276.2
     - 16
     - none
   * - 47
     - south-east
     - 205.8 to 210.1
     - 34.8 to 37.5
     - 18
     - 2 on ``clk``, chain 8
   * - 48
     - south-east
     - 155.4 to 158.4
     - 3.5 to 4.3
     - 16
     - none
   * - 49
     - north-east
     - 162.6 to 167.2
     - 249.8 to 250.8
     - 18
     - 2 on ``clk``, chain 9
   * - 50
     - north-east
     - 181.4 to 185.5
     - 169.6 to 171.4
     - 18
     - 2 on ``clk``, chain 2
   * - 51
     - north-west
     - 40.1 to 42.8
     - 219.5 to 220.6
     - 18
     - 2 on ``clk``, chain 11
   * - 52
     - south-centre
     - 139.5 to 141.7
     - 135.5 to 137.4
     - 18
     - 2 on ``clk``, chain 12
   * - 53
     - north-east
     - 209.7 to 211.2
     - 201.7 to 203.0
     - 16
     - none
   * - 54
     - north-east
     - 209.7 to 211.2
     - 298.4 to 299.7
     - 16
     - none
   * - 55
     - north-east
     - 209.7 to 211.2
     - 251.1 to 252.2
     - 16
     - none
   * - 56
     - south-east
     - 235.6 to 239.3
     - 129.1 to 130.7
     - 18
     - 2 on ``clk``, chain 7
   * - 57
     - south-east
     - 214.1 to 217.9
     - 108.0 to 110.2
     - 18
     - 2 on ``clk``, chain 6
   * - 58
     - west strip
     - 7.1 to 10.1
     - 173.3 to 174.2
     - 16
     - none
   * - 59
     - north-east
     - 249.3 to 252.3
     - 180.9 to 181.7
     - 16
     - none
   * - 60
     - south-centre
     - 55.8 to 57.7
     - 49.1 to 50.2
     - 16
     - none
   * - 61
     - north-west
     - 27.3 to 31.1
     - 191.4 to 192.2
     - 16
     - none
   * - 62
     - south-centre
     - 55.2 to 57.7
     - 147.4 to 149.3
     - 18
     - 2 on ``clk``, chain 10
   * - 63
     - south-east
     - 174.3 to 177.7
     - 122.3 to 123.7
     - 18
     - 2 on ``clk``, chain 5
   * - 64
     - north-west
     - 53.9 to 55.5
     - 278.9 to 280.5
     - 16
     - none
   * - 65
     - north-west
     - 93.5 to 98.2
     - 295.9 to 299.7
     - 18
     - 2 on ``clk``, chain 9
   * - 66
     - south-east
     - 232.7 to 236.3
     - 17.6 to 19.4
     - 18
     - 2 on ``clk``, chain 15
   * - 67
     - north-west
     - 57.9 to 61.6
     - 187.7 to 189.0
     - 18
     - 2 on ``clk``, chain 10
   * - 68
     - south-centre
     - 113.7 to 116.7
     - 66.2 to 67.5
     - 18
     - 2 on ``clk``, chain 12
   * - 69
     - north-centre
     - 146.8 to 148.8
     - 292.7 to 294.3
     - 18
     - 2 on ``clk``, chain 9
   * - 70
     - west strip
     - 6.9 to 10.3
     - 154.7 to 156.3
     - 18
     - 2 on ``clk``, chain 10
   * - 71
     - north-centre
     - 124.4 to 128.2
     - 185.2 to 186.6
     - 18
     - 2 on ``pclk``, chain 0
