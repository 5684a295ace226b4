[power]
sources.VDD = [
  ["M9", 21.234, 13.960],
  ["M9", 21.234, 15.960],
  ["M9", 21.234, 17.960],
  ["M9", 21.234, 19.960],
  ["M9", 21.234, 21.960],
  ["M9", 21.234, 23.960],
  ["M9", 21.234, 25.960],
  ["M9", 21.234, 27.960],
  ["M9", 11.234, 13.960],
  ["M9", 11.234, 15.960],
  ["M9", 11.234, 17.960],
  ["M9", 11.234, 19.960],
  ["M9", 11.234, 21.960],
  ["M9", 11.234, 23.960],
  ["M9", 11.234, 25.960],
  ["M9", 11.234, 27.960],
  ["M9", 121.234, 13.960],
  ["M9", 121.234, 15.960],
  ["M9", 121.234, 17.960],
  ["M9", 121.234, 19.960],
  ["M9", 121.234, 21.960],
  ["M9", 121.234, 23.960],
  ["M9", 121.234, 25.960],
  ["M9", 121.234, 27.960],
  ["M9", 111.234, 13.960],
  ["M9", 111.234, 15.960],
  ["M9", 111.234, 17.960],
  ["M9", 111.234, 19.960],
  ["M9", 111.234, 21.960],
  ["M9", 111.234, 23.960],
  ["M9", 111.234, 25.960],
  ["M9", 111.234, 27.960],
  ["M9", 221.234, 13.960],
  ["M9", 221.234, 15.960],
  ["M9", 221.234, 17.960],
  ["M9", 221.234, 19.960],
  ["M9", 221.234, 21.960],
  ["M9", 221.234, 23.960],
  ["M9", 221.234, 25.960],
  ["M9", 221.234, 27.960],
  ["M9", 211.234, 13.960],
  ["M9", 211.234, 15.960],
  ["M9", 211.234, 17.960],
  ["M9", 211.234, 19.960],
  ["M9", 211.234, 21.960],
  ["M9", 211.234, 23.960],
  ["M9", 211.234, 25.960],
  ["M9", 211.234, 27.960],
  ["M9", 321.234, 13.960],
  ["M9", 321.234, 15.960],
  ["M9", 321.234, 17.960],
  ["M9", 321.234, 19.960],
  ["M9", 321.234, 21.960],
  ["M9", 321.234, 23.960],
  ["M9", 321.234, 25.960],
  ["M9", 321.234, 27.960],
  ["M9", 311.234, 13.960],
  ["M9", 311.234, 15.960],
  ["M9", 311.234, 17.960],
  ["M9", 311.234, 19.960],
  ["M9", 311.234, 21.960],
  ["M9", 311.234, 23.960],
  ["M9", 311.234, 25.960],
  ["M9", 311.234, 27.960],
  ["M9", 421.234, 13.960],
  ["M9", 421.234, 15.960],
  ["M9", 421.234, 17.960],
  ["M9", 421.234, 19.960],
  ["M9", 421.234, 21.960],
  ["M9", 421.234, 23.960],
  ["M9", 421.234, 25.960],
  ["M9", 421.234, 27.960],
  ["M9", 411.234, 13.960],
  ["M9", 411.234, 15.960],
  ["M9", 411.234, 17.960],
  ["M9", 411.234, 19.960],
  ["M9", 411.234, 21.960],
  ["M9", 411.234, 23.960],
  ["M9", 411.234, 25.960],
  ["M9", 411.234, 27.960],
  ["M9", 71.234, 63.960],
  ["M9", 71.234, 65.960],
  ["M9", 71.234, 67.960],
  ["M9", 71.234, 69.960],
  ["M9", 71.234, 71.960],
  ["M9", 71.234, 73.960],
  ["M9", 71.234, 75.960],
  ["M9", 71.234, 77.960],
  ["M9", 61.234, 63.960],
  ["M9", 61.234, 65.960],
  ["M9", 61.234, 67.960],
  ["M9", 61.234, 69.960],
  ["M9", 61.234, 71.960],
  ["M9", 61.234, 73.960],
  ["M9", 61.234, 75.960],
  ["M9", 61.234, 77.960],
  ["M9", 171.234, 63.960],
  ["M9", 171.234, 65.960],
  ["M9", 171.234, 67.960],
  ["M9", 171.234, 69.960],
  ["M9", 171.234, 71.960],
  ["M9", 171.234, 73.960],
  ["M9", 171.234, 75.960],
  ["M9", 171.234, 77.960],
  ["M9", 161.234, 63.960],
  ["M9", 161.234, 65.960],
  ["M9", 161.234, 67.960],
  ["M9", 161.234, 69.960],
  ["M9", 161.234, 71.960],
  ["M9", 161.234, 73.960],
  ["M9", 161.234, 75.960],
  ["M9", 161.234, 77.960],
  ["M9", 271.234, 63.960],
  ["M9", 271.234, 65.960],
  ["M9", 271.234, 67.960],
  ["M9", 271.234, 69.960],
  ["M9", 271.234, 71.960],
  ["M9", 271.234, 73.960],
  ["M9", 271.234, 75.960],
  ["M9", 271.234, 77.960],
  ["M9", 261.234, 63.960],
  ["M9", 261.234, 65.960],
  ["M9", 261.234, 67.960],
  ["M9", 261.234, 69.960],
  ["M9", 261.234, 71.960],
  ["M9", 261.234, 73.960],
  ["M9", 261.234, 75.960],
  ["M9", 261.234, 77.960],
  ["M9", 371.234, 63.960],
  ["M9", 371.234, 65.960],
  ["M9", 371.234, 67.960],
  ["M9", 371.234, 69.960],
  ["M9", 371.234, 71.960],
  ["M9", 371.234, 73.960],
  ["M9", 371.234, 75.960],
  ["M9", 371.234, 77.960],
  ["M9", 361.234, 63.960],
  ["M9", 361.234, 65.960],
  ["M9", 361.234, 67.960],
  ["M9", 361.234, 69.960],
  ["M9", 361.234, 71.960],
  ["M9", 361.234, 73.960],
  ["M9", 361.234, 75.960],
  ["M9", 361.234, 77.960],
  ["M9", 471.234, 63.960],
  ["M9", 471.234, 65.960],
  ["M9", 471.234, 67.960],
  ["M9", 471.234, 69.960],
  ["M9", 471.234, 71.960],
  ["M9", 471.234, 73.960],
  ["M9", 471.234, 75.960],
  ["M9", 471.234, 77.960],
  ["M9", 461.234, 63.960],
  ["M9", 461.234, 65.960],
  ["M9", 461.234, 67.960],
  ["M9", 461.234, 69.960],
  ["M9", 461.234, 71.960],
  ["M9", 461.234, 73.960],
  ["M9", 461.234, 75.960],
  ["M9", 461.234, 77.960],
  ["M9", 21.234, 113.960],
  ["M9", 21.234, 115.960],
  ["M9", 21.234, 117.960],
  ["M9", 21.234, 119.960],
  ["M9", 21.234, 121.960],
  ["M9", 21.234, 123.960],
  ["M9", 21.234, 125.960],
  ["M9", 21.234, 127.960],
  ["M9", 11.234, 113.960],
  ["M9", 11.234, 115.960],
  ["M9", 11.234, 117.960],
  ["M9", 11.234, 119.960],
  ["M9", 11.234, 121.960],
  ["M9", 11.234, 123.960],
  ["M9", 11.234, 125.960],
  ["M9", 11.234, 127.960],
  ["M9", 121.234, 113.960],
  ["M9", 121.234, 115.960],
  ["M9", 121.234, 117.960],
  ["M9", 121.234, 119.960],
  ["M9", 121.234, 121.960],
  ["M9", 121.234, 123.960],
  ["M9", 121.234, 125.960],
  ["M9", 121.234, 127.960],
  ["M9", 111.234, 113.960],
  ["M9", 111.234, 115.960],
  ["M9", 111.234, 117.960],
  ["M9", 111.234, 119.960],
  ["M9", 111.234, 121.960],
  ["M9", 111.234, 123.960],
  ["M9", 111.234, 125.960],
  ["M9", 111.234, 127.960],
  ["M9", 221.234, 113.960],
  ["M9", 221.234, 115.960],
  ["M9", 221.234, 117.960],
  ["M9", 221.234, 119.960],
  ["M9", 221.234, 121.960],
  ["M9", 221.234, 123.960],
  ["M9", 221.234, 125.960],
  ["M9", 221.234, 127.960],
  ["M9", 211.234, 113.960],
  ["M9", 211.234, 115.960],
  ["M9", 211.234, 117.960],
  ["M9", 211.234, 119.960],
  ["M9", 211.234, 121.960],
  ["M9", 211.234, 123.960],
  ["M9", 211.234, 125.960],
  ["M9", 211.234, 127.960],
  ["M9", 321.234, 113.960],
  ["M9", 321.234, 115.960],
  ["M9", 321.234, 117.960],
  ["M9", 321.234, 119.960],
  ["M9", 321.234, 121.960],
  ["M9", 321.234, 123.960],
  ["M9", 321.234, 125.960],
  ["M9", 321.234, 127.960],
  ["M9", 311.234, 113.960],
  ["M9", 311.234, 115.960],
  ["M9", 311.234, 117.960],
  ["M9", 311.234, 119.960],
  ["M9", 311.234, 121.960],
  ["M9", 311.234, 123.960],
  ["M9", 311.234, 125.960],
  ["M9", 311.234, 127.960],
  ["M9", 421.234, 113.960],
  ["M9", 421.234, 115.960],
  ["M9", 421.234, 117.960],
  ["M9", 421.234, 119.960],
  ["M9", 421.234, 121.960],
  ["M9", 421.234, 123.960],
  ["M9", 421.234, 125.960],
  ["M9", 421.234, 127.960],
  ["M9", 411.234, 113.960],
  ["M9", 411.234, 115.960],
  ["M9", 411.234, 117.960],
  ["M9", 411.234, 119.960],
  ["M9", 411.234, 121.960],
  ["M9", 411.234, 123.960],
  ["M9", 411.234, 125.960],
  ["M9", 411.234, 127.960],
  ["M9", 71.234, 163.960],
  ["M9", 71.234, 165.960],
  ["M9", 71.234, 167.960],
  ["M9", 71.234, 169.960],
  ["M9", 71.234, 171.960],
  ["M9", 71.234, 173.960],
  ["M9", 71.234, 175.960],
  ["M9", 71.234, 177.960],
  ["M9", 61.234, 163.960],
  ["M9", 61.234, 165.960],
  ["M9", 61.234, 167.960],
  ["M9", 61.234, 169.960],
  ["M9", 61.234, 171.960],
  ["M9", 61.234, 173.960],
  ["M9", 61.234, 175.960],
  ["M9", 61.234, 177.960],
  ["M9", 171.234, 163.960],
  ["M9", 171.234, 165.960],
  ["M9", 171.234, 167.960],
  ["M9", 171.234, 169.960],
  ["M9", 171.234, 171.960],
  ["M9", 171.234, 173.960],
  ["M9", 171.234, 175.960],
  ["M9", 171.234, 177.960],
  ["M9", 161.234, 163.960],
  ["M9", 161.234, 165.960],
  ["M9", 161.234, 167.960],
  ["M9", 161.234, 169.960],
  ["M9", 161.234, 171.960],
  ["M9", 161.234, 173.960],
  ["M9", 161.234, 175.960],
  ["M9", 161.234, 177.960],
  ["M9", 271.234, 163.960],
  ["M9", 271.234, 165.960],
  ["M9", 271.234, 167.960],
  ["M9", 271.234, 169.960],
  ["M9", 271.234, 171.960],
  ["M9", 271.234, 173.960],
  ["M9", 271.234, 175.960],
  ["M9", 271.234, 177.960],
  ["M9", 261.234, 163.960],
  ["M9", 261.234, 165.960],
  ["M9", 261.234, 167.960],
  ["M9", 261.234, 169.960],
  ["M9", 261.234, 171.960],
  ["M9", 261.234, 173.960],
  ["M9", 261.234, 175.960],
  ["M9", 261.234, 177.960],
  ["M9", 371.234, 163.960],
  ["M9", 371.234, 165.960],
  ["M9", 371.234, 167.960],
  ["M9", 371.234, 169.960],
  ["M9", 371.234, 171.960],
  ["M9", 371.234, 173.960],
  ["M9", 371.234, 175.960],
  ["M9", 371.234, 177.960],
  ["M9", 361.234, 163.960],
  ["M9", 361.234, 165.960],
  ["M9", 361.234, 167.960],
  ["M9", 361.234, 169.960],
  ["M9", 361.234, 171.960],
  ["M9", 361.234, 173.960],
  ["M9", 361.234, 175.960],
  ["M9", 361.234, 177.960],
  ["M9", 471.234, 163.960],
  ["M9", 471.234, 165.960],
  ["M9", 471.234, 167.960],
  ["M9", 471.234, 169.960],
  ["M9", 471.234, 171.960],
  ["M9", 471.234, 173.960],
  ["M9", 471.234, 175.960],
  ["M9", 471.234, 177.960],
  ["M9", 461.234, 163.960],
  ["M9", 461.234, 165.960],
  ["M9", 461.234, 167.960],
  ["M9", 461.234, 169.960],
  ["M9", 461.234, 171.960],
  ["M9", 461.234, 173.960],
  ["M9", 461.234, 175.960],
  ["M9", 461.234, 177.960],
  ["M9", 21.234, 213.960],
  ["M9", 21.234, 215.960],
  ["M9", 21.234, 217.960],
  ["M9", 21.234, 219.960],
  ["M9", 21.234, 221.960],
  ["M9", 21.234, 223.960],
  ["M9", 21.234, 225.960],
  ["M9", 21.234, 227.960],
  ["M9", 11.234, 213.960],
  ["M9", 11.234, 215.960],
  ["M9", 11.234, 217.960],
  ["M9", 11.234, 219.960],
  ["M9", 11.234, 221.960],
  ["M9", 11.234, 223.960],
  ["M9", 11.234, 225.960],
  ["M9", 11.234, 227.960],
  ["M9", 121.234, 213.960],
  ["M9", 121.234, 215.960],
  ["M9", 121.234, 217.960],
  ["M9", 121.234, 219.960],
  ["M9", 121.234, 221.960],
  ["M9", 121.234, 223.960],
  ["M9", 121.234, 225.960],
  ["M9", 121.234, 227.960],
  ["M9", 111.234, 213.960],
  ["M9", 111.234, 215.960],
  ["M9", 111.234, 217.960],
  ["M9", 111.234, 219.960],
  ["M9", 111.234, 221.960],
  ["M9", 111.234, 223.960],
  ["M9", 111.234, 225.960],
  ["M9", 111.234, 227.960],
  ["M9", 221.234, 213.960],
  ["M9", 221.234, 215.960],
  ["M9", 221.234, 217.960],
  ["M9", 221.234, 219.960],
  ["M9", 221.234, 221.960],
  ["M9", 221.234, 223.960],
  ["M9", 221.234, 225.960],
  ["M9", 221.234, 227.960],
  ["M9", 211.234, 213.960],
  ["M9", 211.234, 215.960],
  ["M9", 211.234, 217.960],
  ["M9", 211.234, 219.960],
  ["M9", 211.234, 221.960],
  ["M9", 211.234, 223.960],
  ["M9", 211.234, 225.960],
  ["M9", 211.234, 227.960],
  ["M9", 321.234, 213.960],
  ["M9", 321.234, 215.960],
  ["M9", 321.234, 217.960],
  ["M9", 321.234, 219.960],
  ["M9", 321.234, 221.960],
  ["M9", 321.234, 223.960],
  ["M9", 321.234, 225.960],
  ["M9", 321.234, 227.960],
  ["M9", 311.234, 213.960],
  ["M9", 311.234, 215.960],
  ["M9", 311.234, 217.960],
  ["M9", 311.234, 219.960],
  ["M9", 311.234, 221.960],
  ["M9", 311.234, 223.960],
  ["M9", 311.234, 225.960],
  ["M9", 311.234, 227.960],
  ["M9", 421.234, 213.960],
  ["M9", 421.234, 215.960],
  ["M9", 421.234, 217.960],
  ["M9", 421.234, 219.960],
  ["M9", 421.234, 221.960],
  ["M9", 421.234, 223.960],
  ["M9", 421.234, 225.960],
  ["M9", 421.234, 227.960],
  ["M9", 411.234, 213.960],
  ["M9", 411.234, 215.960],
  ["M9", 411.234, 217.960],
  ["M9", 411.234, 219.960],
  ["M9", 411.234, 221.960],
  ["M9", 411.234, 223.960],
  ["M9", 411.234, 225.960],
  ["M9", 411.234, 227.960]
]
sources.VSS = [
  ["M9", 66.234, 13.960],
  ["M9", 66.234, 15.960],
  ["M9", 66.234, 17.960],
  ["M9", 66.234, 19.960],
  ["M9", 66.234, 21.960],
  ["M9", 66.234, 23.960],
  ["M9", 66.234, 25.960],
  ["M9", 66.234, 27.960],
  ["M9", 56.234, 13.960],
  ["M9", 56.234, 15.960],
  ["M9", 56.234, 17.960],
  ["M9", 56.234, 19.960],
  ["M9", 56.234, 21.960],
  ["M9", 56.234, 23.960],
  ["M9", 56.234, 25.960],
  ["M9", 56.234, 27.960],
  ["M9", 166.234, 13.960],
  ["M9", 166.234, 15.960],
  ["M9", 166.234, 17.960],
  ["M9", 166.234, 19.960],
  ["M9", 166.234, 21.960],
  ["M9", 166.234, 23.960],
  ["M9", 166.234, 25.960],
  ["M9", 166.234, 27.960],
  ["M9", 156.234, 13.960],
  ["M9", 156.234, 15.960],
  ["M9", 156.234, 17.960],
  ["M9", 156.234, 19.960],
  ["M9", 156.234, 21.960],
  ["M9", 156.234, 23.960],
  ["M9", 156.234, 25.960],
  ["M9", 156.234, 27.960],
  ["M9", 266.234, 13.960],
  ["M9", 266.234, 15.960],
  ["M9", 266.234, 17.960],
  ["M9", 266.234, 19.960],
  ["M9", 266.234, 21.960],
  ["M9", 266.234, 23.960],
  ["M9", 266.234, 25.960],
  ["M9", 266.234, 27.960],
  ["M9", 256.234, 13.960],
  ["M9", 256.234, 15.960],
  ["M9", 256.234, 17.960],
  ["M9", 256.234, 19.960],
  ["M9", 256.234, 21.960],
  ["M9", 256.234, 23.960],
  ["M9", 256.234, 25.960],
  ["M9", 256.234, 27.960],
  ["M9", 366.234, 13.960],
  ["M9", 366.234, 15.960],
  ["M9", 366.234, 17.960],
  ["M9", 366.234, 19.960],
  ["M9", 366.234, 21.960],
  ["M9", 366.234, 23.960],
  ["M9", 366.234, 25.960],
  ["M9", 366.234, 27.960],
  ["M9", 356.234, 13.960],
  ["M9", 356.234, 15.960],
  ["M9", 356.234, 17.960],
  ["M9", 356.234, 19.960],
  ["M9", 356.234, 21.960],
  ["M9", 356.234, 23.960],
  ["M9", 356.234, 25.960],
  ["M9", 356.234, 27.960],
  ["M9", 466.234, 13.960],
  ["M9", 466.234, 15.960],
  ["M9", 466.234, 17.960],
  ["M9", 466.234, 19.960],
  ["M9", 466.234, 21.960],
  ["M9", 466.234, 23.960],
  ["M9", 466.234, 25.960],
  ["M9", 466.234, 27.960],
  ["M9", 456.234, 13.960],
  ["M9", 456.234, 15.960],
  ["M9", 456.234, 17.960],
  ["M9", 456.234, 19.960],
  ["M9", 456.234, 21.960],
  ["M9", 456.234, 23.960],
  ["M9", 456.234, 25.960],
  ["M9", 456.234, 27.960],
  ["M9", 16.234, 63.960],
  ["M9", 16.234, 65.960],
  ["M9", 16.234, 67.960],
  ["M9", 16.234, 69.960],
  ["M9", 16.234, 71.960],
  ["M9", 16.234, 73.960],
  ["M9", 16.234, 75.960],
  ["M9", 16.234, 77.960],
  ["M9", 6.234, 63.960],
  ["M9", 6.234, 65.960],
  ["M9", 6.234, 67.960],
  ["M9", 6.234, 69.960],
  ["M9", 6.234, 71.960],
  ["M9", 6.234, 73.960],
  ["M9", 6.234, 75.960],
  ["M9", 6.234, 77.960],
  ["M9", 116.234, 63.960],
  ["M9", 116.234, 65.960],
  ["M9", 116.234, 67.960],
  ["M9", 116.234, 69.960],
  ["M9", 116.234, 71.960],
  ["M9", 116.234, 73.960],
  ["M9", 116.234, 75.960],
  ["M9", 116.234, 77.960],
  ["M9", 106.234, 63.960],
  ["M9", 106.234, 65.960],
  ["M9", 106.234, 67.960],
  ["M9", 106.234, 69.960],
  ["M9", 106.234, 71.960],
  ["M9", 106.234, 73.960],
  ["M9", 106.234, 75.960],
  ["M9", 106.234, 77.960],
  ["M9", 216.234, 63.960],
  ["M9", 216.234, 65.960],
  ["M9", 216.234, 67.960],
  ["M9", 216.234, 69.960],
  ["M9", 216.234, 71.960],
  ["M9", 216.234, 73.960],
  ["M9", 216.234, 75.960],
  ["M9", 216.234, 77.960],
  ["M9", 206.234, 63.960],
  ["M9", 206.234, 65.960],
  ["M9", 206.234, 67.960],
  ["M9", 206.234, 69.960],
  ["M9", 206.234, 71.960],
  ["M9", 206.234, 73.960],
  ["M9", 206.234, 75.960],
  ["M9", 206.234, 77.960],
  ["M9", 316.234, 63.960],
  ["M9", 316.234, 65.960],
  ["M9", 316.234, 67.960],
  ["M9", 316.234, 69.960],
  ["M9", 316.234, 71.960],
  ["M9", 316.234, 73.960],
  ["M9", 316.234, 75.960],
  ["M9", 316.234, 77.960],
  ["M9", 306.234, 63.960],
  ["M9", 306.234, 65.960],
  ["M9", 306.234, 67.960],
  ["M9", 306.234, 69.960],
  ["M9", 306.234, 71.960],
  ["M9", 306.234, 73.960],
  ["M9", 306.234, 75.960],
  ["M9", 306.234, 77.960],
  ["M9", 416.234, 63.960],
  ["M9", 416.234, 65.960],
  ["M9", 416.234, 67.960],
  ["M9", 416.234, 69.960],
  ["M9", 416.234, 71.960],
  ["M9", 416.234, 73.960],
  ["M9", 416.234, 75.960],
  ["M9", 416.234, 77.960],
  ["M9", 406.234, 63.960],
  ["M9", 406.234, 65.960],
  ["M9", 406.234, 67.960],
  ["M9", 406.234, 69.960],
  ["M9", 406.234, 71.960],
  ["M9", 406.234, 73.960],
  ["M9", 406.234, 75.960],
  ["M9", 406.234, 77.960],
  ["M9", 66.234, 113.960],
  ["M9", 66.234, 115.960],
  ["M9", 66.234, 117.960],
  ["M9", 66.234, 119.960],
  ["M9", 66.234, 121.960],
  ["M9", 66.234, 123.960],
  ["M9", 66.234, 125.960],
  ["M9", 66.234, 127.960],
  ["M9", 56.234, 113.960],
  ["M9", 56.234, 115.960],
  ["M9", 56.234, 117.960],
  ["M9", 56.234, 119.960],
  ["M9", 56.234, 121.960],
  ["M9", 56.234, 123.960],
  ["M9", 56.234, 125.960],
  ["M9", 56.234, 127.960],
  ["M9", 166.234, 113.960],
  ["M9", 166.234, 115.960],
  ["M9", 166.234, 117.960],
  ["M9", 166.234, 119.960],
  ["M9", 166.234, 121.960],
  ["M9", 166.234, 123.960],
  ["M9", 166.234, 125.960],
  ["M9", 166.234, 127.960],
  ["M9", 156.234, 113.960],
  ["M9", 156.234, 115.960],
  ["M9", 156.234, 117.960],
  ["M9", 156.234, 119.960],
  ["M9", 156.234, 121.960],
  ["M9", 156.234, 123.960],
  ["M9", 156.234, 125.960],
  ["M9", 156.234, 127.960],
  ["M9", 266.234, 113.960],
  ["M9", 266.234, 115.960],
  ["M9", 266.234, 117.960],
  ["M9", 266.234, 119.960],
  ["M9", 266.234, 121.960],
  ["M9", 266.234, 123.960],
  ["M9", 266.234, 125.960],
  ["M9", 266.234, 127.960],
  ["M9", 256.234, 113.960],
  ["M9", 256.234, 115.960],
  ["M9", 256.234, 117.960],
  ["M9", 256.234, 119.960],
  ["M9", 256.234, 121.960],
  ["M9", 256.234, 123.960],
  ["M9", 256.234, 125.960],
  ["M9", 256.234, 127.960],
  ["M9", 366.234, 113.960],
  ["M9", 366.234, 115.960],
  ["M9", 366.234, 117.960],
  ["M9", 366.234, 119.960],
  ["M9", 366.234, 121.960],
  ["M9", 366.234, 123.960],
  ["M9", 366.234, 125.960],
  ["M9", 366.234, 127.960],
  ["M9", 356.234, 113.960],
  ["M9", 356.234, 115.960],
  ["M9", 356.234, 117.960],
  ["M9", 356.234, 119.960],
  ["M9", 356.234, 121.960],
  ["M9", 356.234, 123.960],
  ["M9", 356.234, 125.960],
  ["M9", 356.234, 127.960],
  ["M9", 466.234, 113.960],
  ["M9", 466.234, 115.960],
  ["M9", 466.234, 117.960],
  ["M9", 466.234, 119.960],
  ["M9", 466.234, 121.960],
  ["M9", 466.234, 123.960],
  ["M9", 466.234, 125.960],
  ["M9", 466.234, 127.960],
  ["M9", 456.234, 113.960],
  ["M9", 456.234, 115.960],
  ["M9", 456.234, 117.960],
  ["M9", 456.234, 119.960],
  ["M9", 456.234, 121.960],
  ["M9", 456.234, 123.960],
  ["M9", 456.234, 125.960],
  ["M9", 456.234, 127.960],
  ["M9", 16.234, 163.960],
  ["M9", 16.234, 165.960],
  ["M9", 16.234, 167.960],
  ["M9", 16.234, 169.960],
  ["M9", 16.234, 171.960],
  ["M9", 16.234, 173.960],
  ["M9", 16.234, 175.960],
  ["M9", 16.234, 177.960],
  ["M9", 6.234, 163.960],
  ["M9", 6.234, 165.960],
  ["M9", 6.234, 167.960],
  ["M9", 6.234, 169.960],
  ["M9", 6.234, 171.960],
  ["M9", 6.234, 173.960],
  ["M9", 6.234, 175.960],
  ["M9", 6.234, 177.960],
  ["M9", 116.234, 163.960],
  ["M9", 116.234, 165.960],
  ["M9", 116.234, 167.960],
  ["M9", 116.234, 169.960],
  ["M9", 116.234, 171.960],
  ["M9", 116.234, 173.960],
  ["M9", 116.234, 175.960],
  ["M9", 116.234, 177.960],
  ["M9", 106.234, 163.960],
  ["M9", 106.234, 165.960],
  ["M9", 106.234, 167.960],
  ["M9", 106.234, 169.960],
  ["M9", 106.234, 171.960],
  ["M9", 106.234, 173.960],
  ["M9", 106.234, 175.960],
  ["M9", 106.234, 177.960],
  ["M9", 216.234, 163.960],
  ["M9", 216.234, 165.960],
  ["M9", 216.234, 167.960],
  ["M9", 216.234, 169.960],
  ["M9", 216.234, 171.960],
  ["M9", 216.234, 173.960],
  ["M9", 216.234, 175.960],
  ["M9", 216.234, 177.960],
  ["M9", 206.234, 163.960],
  ["M9", 206.234, 165.960],
  ["M9", 206.234, 167.960],
  ["M9", 206.234, 169.960],
  ["M9", 206.234, 171.960],
  ["M9", 206.234, 173.960],
  ["M9", 206.234, 175.960],
  ["M9", 206.234, 177.960],
  ["M9", 316.234, 163.960],
  ["M9", 316.234, 165.960],
  ["M9", 316.234, 167.960],
  ["M9", 316.234, 169.960],
  ["M9", 316.234, 171.960],
  ["M9", 316.234, 173.960],
  ["M9", 316.234, 175.960],
  ["M9", 316.234, 177.960],
  ["M9", 306.234, 163.960],
  ["M9", 306.234, 165.960],
  ["M9", 306.234, 167.960],
  ["M9", 306.234, 169.960],
  ["M9", 306.234, 171.960],
  ["M9", 306.234, 173.960],
  ["M9", 306.234, 175.960],
  ["M9", 306.234, 177.960],
  ["M9", 416.234, 163.960],
  ["M9", 416.234, 165.960],
  ["M9", 416.234, 167.960],
  ["M9", 416.234, 169.960],
  ["M9", 416.234, 171.960],
  ["M9", 416.234, 173.960],
  ["M9", 416.234, 175.960],
  ["M9", 416.234, 177.960],
  ["M9", 406.234, 163.960],
  ["M9", 406.234, 165.960],
  ["M9", 406.234, 167.960],
  ["M9", 406.234, 169.960],
  ["M9", 406.234, 171.960],
  ["M9", 406.234, 173.960],
  ["M9", 406.234, 175.960],
  ["M9", 406.234, 177.960],
  ["M9", 66.234, 213.960],
  ["M9", 66.234, 215.960],
  ["M9", 66.234, 217.960],
  ["M9", 66.234, 219.960],
  ["M9", 66.234, 221.960],
  ["M9", 66.234, 223.960],
  ["M9", 66.234, 225.960],
  ["M9", 66.234, 227.960],
  ["M9", 56.234, 213.960],
  ["M9", 56.234, 215.960],
  ["M9", 56.234, 217.960],
  ["M9", 56.234, 219.960],
  ["M9", 56.234, 221.960],
  ["M9", 56.234, 223.960],
  ["M9", 56.234, 225.960],
  ["M9", 56.234, 227.960],
  ["M9", 166.234, 213.960],
  ["M9", 166.234, 215.960],
  ["M9", 166.234, 217.960],
  ["M9", 166.234, 219.960],
  ["M9", 166.234, 221.960],
  ["M9", 166.234, 223.960],
  ["M9", 166.234, 225.960],
  ["M9", 166.234, 227.960],
  ["M9", 156.234, 213.960],
  ["M9", 156.234, 215.960],
  ["M9", 156.234, 217.960],
  ["M9", 156.234, 219.960],
  ["M9", 156.234, 221.960],
  ["M9", 156.234, 223.960],
  ["M9", 156.234, 225.960],
  ["M9", 156.234, 227.960],
  ["M9", 266.234, 213.960],
  ["M9", 266.234, 215.960],
  ["M9", 266.234, 217.960],
  ["M9", 266.234, 219.960],
  ["M9", 266.234, 221.960],
  ["M9", 266.234, 223.960],
  ["M9", 266.234, 225.960],
  ["M9", 266.234, 227.960],
  ["M9", 256.234, 213.960],
  ["M9", 256.234, 215.960],
  ["M9", 256.234, 217.960],
  ["M9", 256.234, 219.960],
  ["M9", 256.234, 221.960],
  ["M9", 256.234, 223.960],
  ["M9", 256.234, 225.960],
  ["M9", 256.234, 227.960],
  ["M9", 366.234, 213.960],
  ["M9", 366.234, 215.960],
  ["M9", 366.234, 217.960],
  ["M9", 366.234, 219.960],
  ["M9", 366.234, 221.960],
  ["M9", 366.234, 223.960],
  ["M9", 366.234, 225.960],
  ["M9", 366.234, 227.960],
  ["M9", 356.234, 213.960],
  ["M9", 356.234, 215.960],
  ["M9", 356.234, 217.960],
  ["M9", 356.234, 219.960],
  ["M9", 356.234, 221.960],
  ["M9", 356.234, 223.960],
  ["M9", 356.234, 225.960],
  ["M9", 356.234, 227.960],
  ["M9", 466.234, 213.960],
  ["M9", 466.234, 215.960],
  ["M9", 466.234, 217.960],
  ["M9", 466.234, 219.960],
  ["M9", 466.234, 221.960],
  ["M9", 466.234, 223.960],
  ["M9", 466.234, 225.960],
  ["M9", 466.234, 227.960],
  ["M9", 456.234, 213.960],
  ["M9", 456.234, 215.960],
  ["M9", 456.234, 217.960],
  ["M9", 456.234, 219.960],
  ["M9", 456.234, 221.960],
  ["M9", 456.234, 223.960],
  ["M9", 456.234, 225.960],
  ["M9", 456.234, 227.960]
]
