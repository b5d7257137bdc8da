# Generated: the bump array's supply sources, written by flow/top/pdn.tcl at the top's floorplan
# (results folder, fxagg_bumps.toml; copied by make top-bumps). Do not edit by hand.
[power]
sources.VDD = [
  ["M9", 20.312, 19.600],
  ["M9", 20.312, 21.200],
  ["M9", 20.312, 22.800],
  ["M9", 20.312, 24.400],
  ["M9", 20.312, 26.000],
  ["M9", 20.312, 27.600],
  ["M9", 20.312, 29.200],
  ["M9", 20.312, 30.800],
  ["M9", 20.312, 32.400],
  ["M9", 20.312, 34.000],
  ["M9", 20.312, 119.600],
  ["M9", 20.312, 121.200],
  ["M9", 20.312, 122.800],
  ["M9", 20.312, 124.400],
  ["M9", 20.312, 126.000],
  ["M9", 20.312, 127.600],
  ["M9", 20.312, 129.200],
  ["M9", 20.312, 130.800],
  ["M9", 20.312, 132.400],
  ["M9", 20.312, 134.000],
  ["M9", 20.312, 219.600],
  ["M9", 20.312, 221.200],
  ["M9", 20.312, 222.800],
  ["M9", 20.312, 224.400],
  ["M9", 20.312, 226.000],
  ["M9", 20.312, 227.600],
  ["M9", 20.312, 229.200],
  ["M9", 20.312, 230.800],
  ["M9", 20.312, 232.400],
  ["M9", 20.312, 234.000],
  ["M9", 20.312, 319.600],
  ["M9", 20.312, 321.200],
  ["M9", 20.312, 322.800],
  ["M9", 20.312, 324.400],
  ["M9", 20.312, 326.000],
  ["M9", 20.312, 327.600],
  ["M9", 20.312, 329.200],
  ["M9", 20.312, 330.800],
  ["M9", 20.312, 332.400],
  ["M9", 20.312, 334.000],
  ["M9", 20.312, 419.600],
  ["M9", 20.312, 421.200],
  ["M9", 20.312, 422.800],
  ["M9", 20.312, 424.400],
  ["M9", 20.312, 426.000],
  ["M9", 20.312, 427.600],
  ["M9", 20.312, 429.200],
  ["M9", 20.312, 430.800],
  ["M9", 20.312, 432.400],
  ["M9", 20.312, 434.000],
  ["M9", 70.312, 69.600],
  ["M9", 70.312, 71.200],
  ["M9", 70.312, 72.800],
  ["M9", 70.312, 74.400],
  ["M9", 70.312, 76.000],
  ["M9", 70.312, 77.600],
  ["M9", 70.312, 79.200],
  ["M9", 70.312, 80.800],
  ["M9", 70.312, 82.400],
  ["M9", 70.312, 84.000],
  ["M9", 70.312, 169.600],
  ["M9", 70.312, 171.200],
  ["M9", 70.312, 172.800],
  ["M9", 70.312, 174.400],
  ["M9", 70.312, 176.000],
  ["M9", 70.312, 177.600],
  ["M9", 70.312, 179.200],
  ["M9", 70.312, 180.800],
  ["M9", 70.312, 182.400],
  ["M9", 70.312, 184.000],
  ["M9", 70.312, 269.600],
  ["M9", 70.312, 271.200],
  ["M9", 70.312, 272.800],
  ["M9", 70.312, 274.400],
  ["M9", 70.312, 276.000],
  ["M9", 70.312, 277.600],
  ["M9", 70.312, 279.200],
  ["M9", 70.312, 280.800],
  ["M9", 70.312, 282.400],
  ["M9", 70.312, 284.000],
  ["M9", 70.312, 369.600],
  ["M9", 70.312, 371.200],
  ["M9", 70.312, 372.800],
  ["M9", 70.312, 374.400],
  ["M9", 70.312, 376.000],
  ["M9", 70.312, 377.600],
  ["M9", 70.312, 379.200],
  ["M9", 70.312, 380.800],
  ["M9", 70.312, 382.400],
  ["M9", 70.312, 384.000],
  ["M9", 120.312, 19.600],
  ["M9", 120.312, 21.200],
  ["M9", 120.312, 22.800],
  ["M9", 120.312, 24.400],
  ["M9", 120.312, 26.000],
  ["M9", 120.312, 27.600],
  ["M9", 120.312, 29.200],
  ["M9", 120.312, 30.800],
  ["M9", 120.312, 32.400],
  ["M9", 120.312, 34.000],
  ["M9", 120.312, 119.600],
  ["M9", 120.312, 121.200],
  ["M9", 120.312, 122.800],
  ["M9", 120.312, 124.400],
  ["M9", 120.312, 126.000],
  ["M9", 120.312, 127.600],
  ["M9", 120.312, 129.200],
  ["M9", 120.312, 130.800],
  ["M9", 120.312, 132.400],
  ["M9", 120.312, 134.000],
  ["M9", 120.312, 219.600],
  ["M9", 120.312, 221.200],
  ["M9", 120.312, 222.800],
  ["M9", 120.312, 224.400],
  ["M9", 120.312, 226.000],
  ["M9", 120.312, 227.600],
  ["M9", 120.312, 229.200],
  ["M9", 120.312, 230.800],
  ["M9", 120.312, 232.400],
  ["M9", 120.312, 234.000],
  ["M9", 120.312, 319.600],
  ["M9", 120.312, 321.200],
  ["M9", 120.312, 322.800],
  ["M9", 120.312, 324.400],
  ["M9", 120.312, 326.000],
  ["M9", 120.312, 327.600],
  ["M9", 120.312, 329.200],
  ["M9", 120.312, 330.800],
  ["M9", 120.312, 332.400],
  ["M9", 120.312, 334.000],
  ["M9", 120.312, 419.600],
  ["M9", 120.312, 421.200],
  ["M9", 120.312, 422.800],
  ["M9", 120.312, 424.400],
  ["M9", 120.312, 426.000],
  ["M9", 120.312, 427.600],
  ["M9", 120.312, 429.200],
  ["M9", 120.312, 430.800],
  ["M9", 120.312, 432.400],
  ["M9", 120.312, 434.000],
  ["M9", 170.312, 69.600],
  ["M9", 170.312, 71.200],
  ["M9", 170.312, 72.800],
  ["M9", 170.312, 74.400],
  ["M9", 170.312, 76.000],
  ["M9", 170.312, 77.600],
  ["M9", 170.312, 79.200],
  ["M9", 170.312, 80.800],
  ["M9", 170.312, 82.400],
  ["M9", 170.312, 84.000],
  ["M9", 170.312, 169.600],
  ["M9", 170.312, 171.200],
  ["M9", 170.312, 172.800],
  ["M9", 170.312, 174.400],
  ["M9", 170.312, 176.000],
  ["M9", 170.312, 177.600],
  ["M9", 170.312, 179.200],
  ["M9", 170.312, 180.800],
  ["M9", 170.312, 182.400],
  ["M9", 170.312, 184.000],
  ["M9", 170.312, 269.600],
  ["M9", 170.312, 271.200],
  ["M9", 170.312, 272.800],
  ["M9", 170.312, 274.400],
  ["M9", 170.312, 276.000],
  ["M9", 170.312, 277.600],
  ["M9", 170.312, 279.200],
  ["M9", 170.312, 280.800],
  ["M9", 170.312, 282.400],
  ["M9", 170.312, 284.000],
  ["M9", 170.312, 369.600],
  ["M9", 170.312, 371.200],
  ["M9", 170.312, 372.800],
  ["M9", 170.312, 374.400],
  ["M9", 170.312, 376.000],
  ["M9", 170.312, 377.600],
  ["M9", 170.312, 379.200],
  ["M9", 170.312, 380.800],
  ["M9", 170.312, 382.400],
  ["M9", 170.312, 384.000],
  ["M9", 220.312, 19.600],
  ["M9", 220.312, 21.200],
  ["M9", 220.312, 22.800],
  ["M9", 220.312, 24.400],
  ["M9", 220.312, 26.000],
  ["M9", 220.312, 27.600],
  ["M9", 220.312, 29.200],
  ["M9", 220.312, 30.800],
  ["M9", 220.312, 32.400],
  ["M9", 220.312, 34.000],
  ["M9", 220.312, 119.600],
  ["M9", 220.312, 121.200],
  ["M9", 220.312, 122.800],
  ["M9", 220.312, 124.400],
  ["M9", 220.312, 126.000],
  ["M9", 220.312, 127.600],
  ["M9", 220.312, 129.200],
  ["M9", 220.312, 130.800],
  ["M9", 220.312, 132.400],
  ["M9", 220.312, 134.000],
  ["M9", 220.312, 219.600],
  ["M9", 220.312, 221.200],
  ["M9", 220.312, 222.800],
  ["M9", 220.312, 224.400],
  ["M9", 220.312, 226.000],
  ["M9", 220.312, 227.600],
  ["M9", 220.312, 229.200],
  ["M9", 220.312, 230.800],
  ["M9", 220.312, 232.400],
  ["M9", 220.312, 234.000],
  ["M9", 220.312, 319.600],
  ["M9", 220.312, 321.200],
  ["M9", 220.312, 322.800],
  ["M9", 220.312, 324.400],
  ["M9", 220.312, 326.000],
  ["M9", 220.312, 327.600],
  ["M9", 220.312, 329.200],
  ["M9", 220.312, 330.800],
  ["M9", 220.312, 332.400],
  ["M9", 220.312, 334.000],
  ["M9", 220.312, 419.600],
  ["M9", 220.312, 421.200],
  ["M9", 220.312, 422.800],
  ["M9", 220.312, 424.400],
  ["M9", 220.312, 426.000],
  ["M9", 220.312, 427.600],
  ["M9", 220.312, 429.200],
  ["M9", 220.312, 430.800],
  ["M9", 220.312, 432.400],
  ["M9", 220.312, 434.000],
  ["M9", 270.312, 69.600],
  ["M9", 270.312, 71.200],
  ["M9", 270.312, 72.800],
  ["M9", 270.312, 74.400],
  ["M9", 270.312, 76.000],
  ["M9", 270.312, 77.600],
  ["M9", 270.312, 79.200],
  ["M9", 270.312, 80.800],
  ["M9", 270.312, 82.400],
  ["M9", 270.312, 84.000],
  ["M9", 270.312, 169.600],
  ["M9", 270.312, 171.200],
  ["M9", 270.312, 172.800],
  ["M9", 270.312, 174.400],
  ["M9", 270.312, 176.000],
  ["M9", 270.312, 177.600],
  ["M9", 270.312, 179.200],
  ["M9", 270.312, 180.800],
  ["M9", 270.312, 182.400],
  ["M9", 270.312, 184.000],
  ["M9", 270.312, 269.600],
  ["M9", 270.312, 271.200],
  ["M9", 270.312, 272.800],
  ["M9", 270.312, 274.400],
  ["M9", 270.312, 276.000],
  ["M9", 270.312, 277.600],
  ["M9", 270.312, 279.200],
  ["M9", 270.312, 280.800],
  ["M9", 270.312, 282.400],
  ["M9", 270.312, 284.000],
  ["M9", 270.312, 369.600],
  ["M9", 270.312, 371.200],
  ["M9", 270.312, 372.800],
  ["M9", 270.312, 374.400],
  ["M9", 270.312, 376.000],
  ["M9", 270.312, 377.600],
  ["M9", 270.312, 379.200],
  ["M9", 270.312, 380.800],
  ["M9", 270.312, 382.400],
  ["M9", 270.312, 384.000],
  ["M9", 320.312, 19.600],
  ["M9", 320.312, 21.200],
  ["M9", 320.312, 22.800],
  ["M9", 320.312, 24.400],
  ["M9", 320.312, 26.000],
  ["M9", 320.312, 27.600],
  ["M9", 320.312, 29.200],
  ["M9", 320.312, 30.800],
  ["M9", 320.312, 32.400],
  ["M9", 320.312, 34.000],
  ["M9", 320.312, 119.600],
  ["M9", 320.312, 121.200],
  ["M9", 320.312, 122.800],
  ["M9", 320.312, 124.400],
  ["M9", 320.312, 126.000],
  ["M9", 320.312, 127.600],
  ["M9", 320.312, 129.200],
  ["M9", 320.312, 130.800],
  ["M9", 320.312, 132.400],
  ["M9", 320.312, 134.000],
  ["M9", 320.312, 219.600],
  ["M9", 320.312, 221.200],
  ["M9", 320.312, 222.800],
  ["M9", 320.312, 224.400],
  ["M9", 320.312, 226.000],
  ["M9", 320.312, 227.600],
  ["M9", 320.312, 229.200],
  ["M9", 320.312, 230.800],
  ["M9", 320.312, 232.400],
  ["M9", 320.312, 234.000],
  ["M9", 320.312, 319.600],
  ["M9", 320.312, 321.200],
  ["M9", 320.312, 322.800],
  ["M9", 320.312, 324.400],
  ["M9", 320.312, 326.000],
  ["M9", 320.312, 327.600],
  ["M9", 320.312, 329.200],
  ["M9", 320.312, 330.800],
  ["M9", 320.312, 332.400],
  ["M9", 320.312, 334.000],
  ["M9", 320.312, 419.600],
  ["M9", 320.312, 421.200],
  ["M9", 320.312, 422.800],
  ["M9", 320.312, 424.400],
  ["M9", 320.312, 426.000],
  ["M9", 320.312, 427.600],
  ["M9", 320.312, 429.200],
  ["M9", 320.312, 430.800],
  ["M9", 320.312, 432.400],
  ["M9", 320.312, 434.000],
  ["M9", 370.312, 69.600],
  ["M9", 370.312, 71.200],
  ["M9", 370.312, 72.800],
  ["M9", 370.312, 74.400],
  ["M9", 370.312, 76.000],
  ["M9", 370.312, 77.600],
  ["M9", 370.312, 79.200],
  ["M9", 370.312, 80.800],
  ["M9", 370.312, 82.400],
  ["M9", 370.312, 84.000],
  ["M9", 370.312, 169.600],
  ["M9", 370.312, 171.200],
  ["M9", 370.312, 172.800],
  ["M9", 370.312, 174.400],
  ["M9", 370.312, 176.000],
  ["M9", 370.312, 177.600],
  ["M9", 370.312, 179.200],
  ["M9", 370.312, 180.800],
  ["M9", 370.312, 182.400],
  ["M9", 370.312, 184.000],
  ["M9", 370.312, 269.600],
  ["M9", 370.312, 271.200],
  ["M9", 370.312, 272.800],
  ["M9", 370.312, 274.400],
  ["M9", 370.312, 276.000],
  ["M9", 370.312, 277.600],
  ["M9", 370.312, 279.200],
  ["M9", 370.312, 280.800],
  ["M9", 370.312, 282.400],
  ["M9", 370.312, 284.000],
  ["M9", 370.312, 369.600],
  ["M9", 370.312, 371.200],
  ["M9", 370.312, 372.800],
  ["M9", 370.312, 374.400],
  ["M9", 370.312, 376.000],
  ["M9", 370.312, 377.600],
  ["M9", 370.312, 379.200],
  ["M9", 370.312, 380.800],
  ["M9", 370.312, 382.400],
  ["M9", 370.312, 384.000],
  ["M9", 420.312, 19.600],
  ["M9", 420.312, 21.200],
  ["M9", 420.312, 22.800],
  ["M9", 420.312, 24.400],
  ["M9", 420.312, 26.000],
  ["M9", 420.312, 27.600],
  ["M9", 420.312, 29.200],
  ["M9", 420.312, 30.800],
  ["M9", 420.312, 32.400],
  ["M9", 420.312, 34.000],
  ["M9", 420.312, 119.600],
  ["M9", 420.312, 121.200],
  ["M9", 420.312, 122.800],
  ["M9", 420.312, 124.400],
  ["M9", 420.312, 126.000],
  ["M9", 420.312, 127.600],
  ["M9", 420.312, 129.200],
  ["M9", 420.312, 130.800],
  ["M9", 420.312, 132.400],
  ["M9", 420.312, 134.000],
  ["M9", 420.312, 219.600],
  ["M9", 420.312, 221.200],
  ["M9", 420.312, 222.800],
  ["M9", 420.312, 224.400],
  ["M9", 420.312, 226.000],
  ["M9", 420.312, 227.600],
  ["M9", 420.312, 229.200],
  ["M9", 420.312, 230.800],
  ["M9", 420.312, 232.400],
  ["M9", 420.312, 234.000],
  ["M9", 420.312, 319.600],
  ["M9", 420.312, 321.200],
  ["M9", 420.312, 322.800],
  ["M9", 420.312, 324.400],
  ["M9", 420.312, 326.000],
  ["M9", 420.312, 327.600],
  ["M9", 420.312, 329.200],
  ["M9", 420.312, 330.800],
  ["M9", 420.312, 332.400],
  ["M9", 420.312, 334.000],
  ["M9", 420.312, 419.600],
  ["M9", 420.312, 421.200],
  ["M9", 420.312, 422.800],
  ["M9", 420.312, 424.400],
  ["M9", 420.312, 426.000],
  ["M9", 420.312, 427.600],
  ["M9", 420.312, 429.200],
  ["M9", 420.312, 430.800],
  ["M9", 420.312, 432.400],
  ["M9", 420.312, 434.000],
  ["M9", 470.312, 69.600],
  ["M9", 470.312, 71.200],
  ["M9", 470.312, 72.800],
  ["M9", 470.312, 74.400],
  ["M9", 470.312, 76.000],
  ["M9", 470.312, 77.600],
  ["M9", 470.312, 79.200],
  ["M9", 470.312, 80.800],
  ["M9", 470.312, 82.400],
  ["M9", 470.312, 84.000],
  ["M9", 470.312, 169.600],
  ["M9", 470.312, 171.200],
  ["M9", 470.312, 172.800],
  ["M9", 470.312, 174.400],
  ["M9", 470.312, 176.000],
  ["M9", 470.312, 177.600],
  ["M9", 470.312, 179.200],
  ["M9", 470.312, 180.800],
  ["M9", 470.312, 182.400],
  ["M9", 470.312, 184.000],
  ["M9", 470.312, 269.600],
  ["M9", 470.312, 271.200],
  ["M9", 470.312, 272.800],
  ["M9", 470.312, 274.400],
  ["M9", 470.312, 276.000],
  ["M9", 470.312, 277.600],
  ["M9", 470.312, 279.200],
  ["M9", 470.312, 280.800],
  ["M9", 470.312, 282.400],
  ["M9", 470.312, 284.000],
  ["M9", 470.312, 369.600],
  ["M9", 470.312, 371.200],
  ["M9", 470.312, 372.800],
  ["M9", 470.312, 374.400],
  ["M9", 470.312, 376.000],
  ["M9", 470.312, 377.600],
  ["M9", 470.312, 379.200],
  ["M9", 470.312, 380.800],
  ["M9", 470.312, 382.400],
  ["M9", 470.312, 384.000],
  ["M9", 520.312, 19.600],
  ["M9", 520.312, 21.200],
  ["M9", 520.312, 22.800],
  ["M9", 520.312, 24.400],
  ["M9", 520.312, 26.000],
  ["M9", 520.312, 27.600],
  ["M9", 520.312, 29.200],
  ["M9", 520.312, 30.800],
  ["M9", 520.312, 32.400],
  ["M9", 520.312, 34.000],
  ["M9", 520.312, 119.600],
  ["M9", 520.312, 121.200],
  ["M9", 520.312, 122.800],
  ["M9", 520.312, 124.400],
  ["M9", 520.312, 126.000],
  ["M9", 520.312, 127.600],
  ["M9", 520.312, 129.200],
  ["M9", 520.312, 130.800],
  ["M9", 520.312, 132.400],
  ["M9", 520.312, 134.000],
  ["M9", 520.312, 219.600],
  ["M9", 520.312, 221.200],
  ["M9", 520.312, 222.800],
  ["M9", 520.312, 224.400],
  ["M9", 520.312, 226.000],
  ["M9", 520.312, 227.600],
  ["M9", 520.312, 229.200],
  ["M9", 520.312, 230.800],
  ["M9", 520.312, 232.400],
  ["M9", 520.312, 234.000],
  ["M9", 520.312, 319.600],
  ["M9", 520.312, 321.200],
  ["M9", 520.312, 322.800],
  ["M9", 520.312, 324.400],
  ["M9", 520.312, 326.000],
  ["M9", 520.312, 327.600],
  ["M9", 520.312, 329.200],
  ["M9", 520.312, 330.800],
  ["M9", 520.312, 332.400],
  ["M9", 520.312, 334.000],
  ["M9", 520.312, 419.600],
  ["M9", 520.312, 421.200],
  ["M9", 520.312, 422.800],
  ["M9", 520.312, 424.400],
  ["M9", 520.312, 426.000],
  ["M9", 520.312, 427.600],
  ["M9", 520.312, 429.200],
  ["M9", 520.312, 430.800],
  ["M9", 520.312, 432.400],
  ["M9", 520.312, 434.000],
  ["M9", 570.312, 69.600],
  ["M9", 570.312, 71.200],
  ["M9", 570.312, 72.800],
  ["M9", 570.312, 74.400],
  ["M9", 570.312, 76.000],
  ["M9", 570.312, 77.600],
  ["M9", 570.312, 79.200],
  ["M9", 570.312, 80.800],
  ["M9", 570.312, 82.400],
  ["M9", 570.312, 84.000],
  ["M9", 570.312, 169.600],
  ["M9", 570.312, 171.200],
  ["M9", 570.312, 172.800],
  ["M9", 570.312, 174.400],
  ["M9", 570.312, 176.000],
  ["M9", 570.312, 177.600],
  ["M9", 570.312, 179.200],
  ["M9", 570.312, 180.800],
  ["M9", 570.312, 182.400],
  ["M9", 570.312, 184.000],
  ["M9", 570.312, 269.600],
  ["M9", 570.312, 271.200],
  ["M9", 570.312, 272.800],
  ["M9", 570.312, 274.400],
  ["M9", 570.312, 276.000],
  ["M9", 570.312, 277.600],
  ["M9", 570.312, 279.200],
  ["M9", 570.312, 280.800],
  ["M9", 570.312, 282.400],
  ["M9", 570.312, 284.000],
  ["M9", 570.312, 369.600],
  ["M9", 570.312, 371.200],
  ["M9", 570.312, 372.800],
  ["M9", 570.312, 374.400],
  ["M9", 570.312, 376.000],
  ["M9", 570.312, 377.600],
  ["M9", 570.312, 379.200],
  ["M9", 570.312, 380.800],
  ["M9", 570.312, 382.400],
  ["M9", 570.312, 384.000],
  ["M9", 620.312, 19.600],
  ["M9", 620.312, 21.200],
  ["M9", 620.312, 22.800],
  ["M9", 620.312, 24.400],
  ["M9", 620.312, 26.000],
  ["M9", 620.312, 27.600],
  ["M9", 620.312, 29.200],
  ["M9", 620.312, 30.800],
  ["M9", 620.312, 32.400],
  ["M9", 620.312, 34.000],
  ["M9", 620.312, 119.600],
  ["M9", 620.312, 121.200],
  ["M9", 620.312, 122.800],
  ["M9", 620.312, 124.400],
  ["M9", 620.312, 126.000],
  ["M9", 620.312, 127.600],
  ["M9", 620.312, 129.200],
  ["M9", 620.312, 130.800],
  ["M9", 620.312, 132.400],
  ["M9", 620.312, 134.000],
  ["M9", 620.312, 219.600],
  ["M9", 620.312, 221.200],
  ["M9", 620.312, 222.800],
  ["M9", 620.312, 224.400],
  ["M9", 620.312, 226.000],
  ["M9", 620.312, 227.600],
  ["M9", 620.312, 229.200],
  ["M9", 620.312, 230.800],
  ["M9", 620.312, 232.400],
  ["M9", 620.312, 234.000],
  ["M9", 620.312, 319.600],
  ["M9", 620.312, 321.200],
  ["M9", 620.312, 322.800],
  ["M9", 620.312, 324.400],
  ["M9", 620.312, 326.000],
  ["M9", 620.312, 327.600],
  ["M9", 620.312, 329.200],
  ["M9", 620.312, 330.800],
  ["M9", 620.312, 332.400],
  ["M9", 620.312, 334.000],
  ["M9", 620.312, 419.600],
  ["M9", 620.312, 421.200],
  ["M9", 620.312, 422.800],
  ["M9", 620.312, 424.400],
  ["M9", 620.312, 426.000],
  ["M9", 620.312, 427.600],
  ["M9", 620.312, 429.200],
  ["M9", 620.312, 430.800],
  ["M9", 620.312, 432.400],
  ["M9", 620.312, 434.000],
  ["M9", 670.312, 69.600],
  ["M9", 670.312, 71.200],
  ["M9", 670.312, 72.800],
  ["M9", 670.312, 74.400],
  ["M9", 670.312, 76.000],
  ["M9", 670.312, 77.600],
  ["M9", 670.312, 79.200],
  ["M9", 670.312, 80.800],
  ["M9", 670.312, 82.400],
  ["M9", 670.312, 84.000],
  ["M9", 670.312, 169.600],
  ["M9", 670.312, 171.200],
  ["M9", 670.312, 172.800],
  ["M9", 670.312, 174.400],
  ["M9", 670.312, 176.000],
  ["M9", 670.312, 177.600],
  ["M9", 670.312, 179.200],
  ["M9", 670.312, 180.800],
  ["M9", 670.312, 182.400],
  ["M9", 670.312, 184.000],
  ["M9", 670.312, 269.600],
  ["M9", 670.312, 271.200],
  ["M9", 670.312, 272.800],
  ["M9", 670.312, 274.400],
  ["M9", 670.312, 276.000],
  ["M9", 670.312, 277.600],
  ["M9", 670.312, 279.200],
  ["M9", 670.312, 280.800],
  ["M9", 670.312, 282.400],
  ["M9", 670.312, 284.000],
  ["M9", 670.312, 369.600],
  ["M9", 670.312, 371.200],
  ["M9", 670.312, 372.800],
  ["M9", 670.312, 374.400],
  ["M9", 670.312, 376.000],
  ["M9", 670.312, 377.600],
  ["M9", 670.312, 379.200],
  ["M9", 670.312, 380.800],
  ["M9", 670.312, 382.400],
  ["M9", 670.312, 384.000],
  ["M9", 720.312, 19.600],
  ["M9", 720.312, 21.200],
  ["M9", 720.312, 22.800],
  ["M9", 720.312, 24.400],
  ["M9", 720.312, 26.000],
  ["M9", 720.312, 27.600],
  ["M9", 720.312, 29.200],
  ["M9", 720.312, 30.800],
  ["M9", 720.312, 32.400],
  ["M9", 720.312, 34.000],
  ["M9", 720.312, 119.600],
  ["M9", 720.312, 121.200],
  ["M9", 720.312, 122.800],
  ["M9", 720.312, 124.400],
  ["M9", 720.312, 126.000],
  ["M9", 720.312, 127.600],
  ["M9", 720.312, 129.200],
  ["M9", 720.312, 130.800],
  ["M9", 720.312, 132.400],
  ["M9", 720.312, 134.000],
  ["M9", 720.312, 219.600],
  ["M9", 720.312, 221.200],
  ["M9", 720.312, 222.800],
  ["M9", 720.312, 224.400],
  ["M9", 720.312, 226.000],
  ["M9", 720.312, 227.600],
  ["M9", 720.312, 229.200],
  ["M9", 720.312, 230.800],
  ["M9", 720.312, 232.400],
  ["M9", 720.312, 234.000],
  ["M9", 720.312, 319.600],
  ["M9", 720.312, 321.200],
  ["M9", 720.312, 322.800],
  ["M9", 720.312, 324.400],
  ["M9", 720.312, 326.000],
  ["M9", 720.312, 327.600],
  ["M9", 720.312, 329.200],
  ["M9", 720.312, 330.800],
  ["M9", 720.312, 332.400],
  ["M9", 720.312, 334.000],
  ["M9", 720.312, 419.600],
  ["M9", 720.312, 421.200],
  ["M9", 720.312, 422.800],
  ["M9", 720.312, 424.400],
  ["M9", 720.312, 426.000],
  ["M9", 720.312, 427.600],
  ["M9", 720.312, 429.200],
  ["M9", 720.312, 430.800],
  ["M9", 720.312, 432.400],
  ["M9", 720.312, 434.000],
  ["M9", 770.312, 69.600],
  ["M9", 770.312, 71.200],
  ["M9", 770.312, 72.800],
  ["M9", 770.312, 74.400],
  ["M9", 770.312, 76.000],
  ["M9", 770.312, 77.600],
  ["M9", 770.312, 79.200],
  ["M9", 770.312, 80.800],
  ["M9", 770.312, 82.400],
  ["M9", 770.312, 84.000],
  ["M9", 770.312, 169.600],
  ["M9", 770.312, 171.200],
  ["M9", 770.312, 172.800],
  ["M9", 770.312, 174.400],
  ["M9", 770.312, 176.000],
  ["M9", 770.312, 177.600],
  ["M9", 770.312, 179.200],
  ["M9", 770.312, 180.800],
  ["M9", 770.312, 182.400],
  ["M9", 770.312, 184.000],
  ["M9", 770.312, 269.600],
  ["M9", 770.312, 271.200],
  ["M9", 770.312, 272.800],
  ["M9", 770.312, 274.400],
  ["M9", 770.312, 276.000],
  ["M9", 770.312, 277.600],
  ["M9", 770.312, 279.200],
  ["M9", 770.312, 280.800],
  ["M9", 770.312, 282.400],
  ["M9", 770.312, 284.000],
  ["M9", 770.312, 369.600],
  ["M9", 770.312, 371.200],
  ["M9", 770.312, 372.800],
  ["M9", 770.312, 374.400],
  ["M9", 770.312, 376.000],
  ["M9", 770.312, 377.600],
  ["M9", 770.312, 379.200],
  ["M9", 770.312, 380.800],
  ["M9", 770.312, 382.400],
  ["M9", 770.312, 384.000],
  ["M9", 820.312, 19.600],
  ["M9", 820.312, 21.200],
  ["M9", 820.312, 22.800],
  ["M9", 820.312, 24.400],
  ["M9", 820.312, 26.000],
  ["M9", 820.312, 27.600],
  ["M9", 820.312, 29.200],
  ["M9", 820.312, 30.800],
  ["M9", 820.312, 32.400],
  ["M9", 820.312, 34.000],
  ["M9", 820.312, 119.600],
  ["M9", 820.312, 121.200],
  ["M9", 820.312, 122.800],
  ["M9", 820.312, 124.400],
  ["M9", 820.312, 126.000],
  ["M9", 820.312, 127.600],
  ["M9", 820.312, 129.200],
  ["M9", 820.312, 130.800],
  ["M9", 820.312, 132.400],
  ["M9", 820.312, 134.000],
  ["M9", 820.312, 219.600],
  ["M9", 820.312, 221.200],
  ["M9", 820.312, 222.800],
  ["M9", 820.312, 224.400],
  ["M9", 820.312, 226.000],
  ["M9", 820.312, 227.600],
  ["M9", 820.312, 229.200],
  ["M9", 820.312, 230.800],
  ["M9", 820.312, 232.400],
  ["M9", 820.312, 234.000],
  ["M9", 820.312, 319.600],
  ["M9", 820.312, 321.200],
  ["M9", 820.312, 322.800],
  ["M9", 820.312, 324.400],
  ["M9", 820.312, 326.000],
  ["M9", 820.312, 327.600],
  ["M9", 820.312, 329.200],
  ["M9", 820.312, 330.800],
  ["M9", 820.312, 332.400],
  ["M9", 820.312, 334.000],
  ["M9", 820.312, 419.600],
  ["M9", 820.312, 421.200],
  ["M9", 820.312, 422.800],
  ["M9", 820.312, 424.400],
  ["M9", 820.312, 426.000],
  ["M9", 820.312, 427.600],
  ["M9", 820.312, 429.200],
  ["M9", 820.312, 430.800],
  ["M9", 820.312, 432.400],
  ["M9", 820.312, 434.000],
  ["M9", 870.312, 69.600],
  ["M9", 870.312, 71.200],
  ["M9", 870.312, 72.800],
  ["M9", 870.312, 74.400],
  ["M9", 870.312, 76.000],
  ["M9", 870.312, 77.600],
  ["M9", 870.312, 79.200],
  ["M9", 870.312, 80.800],
  ["M9", 870.312, 82.400],
  ["M9", 870.312, 84.000],
  ["M9", 870.312, 169.600],
  ["M9", 870.312, 171.200],
  ["M9", 870.312, 172.800],
  ["M9", 870.312, 174.400],
  ["M9", 870.312, 176.000],
  ["M9", 870.312, 177.600],
  ["M9", 870.312, 179.200],
  ["M9", 870.312, 180.800],
  ["M9", 870.312, 182.400],
  ["M9", 870.312, 184.000],
  ["M9", 870.312, 269.600],
  ["M9", 870.312, 271.200],
  ["M9", 870.312, 272.800],
  ["M9", 870.312, 274.400],
  ["M9", 870.312, 276.000],
  ["M9", 870.312, 277.600],
  ["M9", 870.312, 279.200],
  ["M9", 870.312, 280.800],
  ["M9", 870.312, 282.400],
  ["M9", 870.312, 284.000],
  ["M9", 870.312, 369.600],
  ["M9", 870.312, 371.200],
  ["M9", 870.312, 372.800],
  ["M9", 870.312, 374.400],
  ["M9", 870.312, 376.000],
  ["M9", 870.312, 377.600],
  ["M9", 870.312, 379.200],
  ["M9", 870.312, 380.800],
  ["M9", 870.312, 382.400],
  ["M9", 870.312, 384.000],
  ["M9", 920.312, 19.600],
  ["M9", 920.312, 21.200],
  ["M9", 920.312, 22.800],
  ["M9", 920.312, 24.400],
  ["M9", 920.312, 26.000],
  ["M9", 920.312, 27.600],
  ["M9", 920.312, 29.200],
  ["M9", 920.312, 30.800],
  ["M9", 920.312, 32.400],
  ["M9", 920.312, 34.000],
  ["M9", 920.312, 119.600],
  ["M9", 920.312, 121.200],
  ["M9", 920.312, 122.800],
  ["M9", 920.312, 124.400],
  ["M9", 920.312, 126.000],
  ["M9", 920.312, 127.600],
  ["M9", 920.312, 129.200],
  ["M9", 920.312, 130.800],
  ["M9", 920.312, 132.400],
  ["M9", 920.312, 134.000],
  ["M9", 920.312, 219.600],
  ["M9", 920.312, 221.200],
  ["M9", 920.312, 222.800],
  ["M9", 920.312, 224.400],
  ["M9", 920.312, 226.000],
  ["M9", 920.312, 227.600],
  ["M9", 920.312, 229.200],
  ["M9", 920.312, 230.800],
  ["M9", 920.312, 232.400],
  ["M9", 920.312, 234.000],
  ["M9", 920.312, 319.600],
  ["M9", 920.312, 321.200],
  ["M9", 920.312, 322.800],
  ["M9", 920.312, 324.400],
  ["M9", 920.312, 326.000],
  ["M9", 920.312, 327.600],
  ["M9", 920.312, 329.200],
  ["M9", 920.312, 330.800],
  ["M9", 920.312, 332.400],
  ["M9", 920.312, 334.000],
  ["M9", 920.312, 419.600],
  ["M9", 920.312, 421.200],
  ["M9", 920.312, 422.800],
  ["M9", 920.312, 424.400],
  ["M9", 920.312, 426.000],
  ["M9", 920.312, 427.600],
  ["M9", 920.312, 429.200],
  ["M9", 920.312, 430.800],
  ["M9", 920.312, 432.400],
  ["M9", 920.312, 434.000],
]
sources.VSS = [
  ["M9", 24.312, 69.600],
  ["M9", 24.312, 71.200],
  ["M9", 24.312, 72.800],
  ["M9", 24.312, 74.400],
  ["M9", 24.312, 76.000],
  ["M9", 24.312, 77.600],
  ["M9", 24.312, 79.200],
  ["M9", 24.312, 80.800],
  ["M9", 24.312, 82.400],
  ["M9", 24.312, 84.000],
  ["M9", 24.312, 169.600],
  ["M9", 24.312, 171.200],
  ["M9", 24.312, 172.800],
  ["M9", 24.312, 174.400],
  ["M9", 24.312, 176.000],
  ["M9", 24.312, 177.600],
  ["M9", 24.312, 179.200],
  ["M9", 24.312, 180.800],
  ["M9", 24.312, 182.400],
  ["M9", 24.312, 184.000],
  ["M9", 24.312, 269.600],
  ["M9", 24.312, 271.200],
  ["M9", 24.312, 272.800],
  ["M9", 24.312, 274.400],
  ["M9", 24.312, 276.000],
  ["M9", 24.312, 277.600],
  ["M9", 24.312, 279.200],
  ["M9", 24.312, 280.800],
  ["M9", 24.312, 282.400],
  ["M9", 24.312, 284.000],
  ["M9", 24.312, 369.600],
  ["M9", 24.312, 371.200],
  ["M9", 24.312, 372.800],
  ["M9", 24.312, 374.400],
  ["M9", 24.312, 376.000],
  ["M9", 24.312, 377.600],
  ["M9", 24.312, 379.200],
  ["M9", 24.312, 380.800],
  ["M9", 24.312, 382.400],
  ["M9", 24.312, 384.000],
  ["M9", 74.312, 19.600],
  ["M9", 74.312, 21.200],
  ["M9", 74.312, 22.800],
  ["M9", 74.312, 24.400],
  ["M9", 74.312, 26.000],
  ["M9", 74.312, 27.600],
  ["M9", 74.312, 29.200],
  ["M9", 74.312, 30.800],
  ["M9", 74.312, 32.400],
  ["M9", 74.312, 34.000],
  ["M9", 74.312, 119.600],
  ["M9", 74.312, 121.200],
  ["M9", 74.312, 122.800],
  ["M9", 74.312, 124.400],
  ["M9", 74.312, 126.000],
  ["M9", 74.312, 127.600],
  ["M9", 74.312, 129.200],
  ["M9", 74.312, 130.800],
  ["M9", 74.312, 132.400],
  ["M9", 74.312, 134.000],
  ["M9", 74.312, 219.600],
  ["M9", 74.312, 221.200],
  ["M9", 74.312, 222.800],
  ["M9", 74.312, 224.400],
  ["M9", 74.312, 226.000],
  ["M9", 74.312, 227.600],
  ["M9", 74.312, 229.200],
  ["M9", 74.312, 230.800],
  ["M9", 74.312, 232.400],
  ["M9", 74.312, 234.000],
  ["M9", 74.312, 319.600],
  ["M9", 74.312, 321.200],
  ["M9", 74.312, 322.800],
  ["M9", 74.312, 324.400],
  ["M9", 74.312, 326.000],
  ["M9", 74.312, 327.600],
  ["M9", 74.312, 329.200],
  ["M9", 74.312, 330.800],
  ["M9", 74.312, 332.400],
  ["M9", 74.312, 334.000],
  ["M9", 74.312, 419.600],
  ["M9", 74.312, 421.200],
  ["M9", 74.312, 422.800],
  ["M9", 74.312, 424.400],
  ["M9", 74.312, 426.000],
  ["M9", 74.312, 427.600],
  ["M9", 74.312, 429.200],
  ["M9", 74.312, 430.800],
  ["M9", 74.312, 432.400],
  ["M9", 74.312, 434.000],
  ["M9", 124.312, 69.600],
  ["M9", 124.312, 71.200],
  ["M9", 124.312, 72.800],
  ["M9", 124.312, 74.400],
  ["M9", 124.312, 76.000],
  ["M9", 124.312, 77.600],
  ["M9", 124.312, 79.200],
  ["M9", 124.312, 80.800],
  ["M9", 124.312, 82.400],
  ["M9", 124.312, 84.000],
  ["M9", 124.312, 169.600],
  ["M9", 124.312, 171.200],
  ["M9", 124.312, 172.800],
  ["M9", 124.312, 174.400],
  ["M9", 124.312, 176.000],
  ["M9", 124.312, 177.600],
  ["M9", 124.312, 179.200],
  ["M9", 124.312, 180.800],
  ["M9", 124.312, 182.400],
  ["M9", 124.312, 184.000],
  ["M9", 124.312, 269.600],
  ["M9", 124.312, 271.200],
  ["M9", 124.312, 272.800],
  ["M9", 124.312, 274.400],
  ["M9", 124.312, 276.000],
  ["M9", 124.312, 277.600],
  ["M9", 124.312, 279.200],
  ["M9", 124.312, 280.800],
  ["M9", 124.312, 282.400],
  ["M9", 124.312, 284.000],
  ["M9", 124.312, 369.600],
  ["M9", 124.312, 371.200],
  ["M9", 124.312, 372.800],
  ["M9", 124.312, 374.400],
  ["M9", 124.312, 376.000],
  ["M9", 124.312, 377.600],
  ["M9", 124.312, 379.200],
  ["M9", 124.312, 380.800],
  ["M9", 124.312, 382.400],
  ["M9", 124.312, 384.000],
  ["M9", 174.312, 19.600],
  ["M9", 174.312, 21.200],
  ["M9", 174.312, 22.800],
  ["M9", 174.312, 24.400],
  ["M9", 174.312, 26.000],
  ["M9", 174.312, 27.600],
  ["M9", 174.312, 29.200],
  ["M9", 174.312, 30.800],
  ["M9", 174.312, 32.400],
  ["M9", 174.312, 34.000],
  ["M9", 174.312, 119.600],
  ["M9", 174.312, 121.200],
  ["M9", 174.312, 122.800],
  ["M9", 174.312, 124.400],
  ["M9", 174.312, 126.000],
  ["M9", 174.312, 127.600],
  ["M9", 174.312, 129.200],
  ["M9", 174.312, 130.800],
  ["M9", 174.312, 132.400],
  ["M9", 174.312, 134.000],
  ["M9", 174.312, 219.600],
  ["M9", 174.312, 221.200],
  ["M9", 174.312, 222.800],
  ["M9", 174.312, 224.400],
  ["M9", 174.312, 226.000],
  ["M9", 174.312, 227.600],
  ["M9", 174.312, 229.200],
  ["M9", 174.312, 230.800],
  ["M9", 174.312, 232.400],
  ["M9", 174.312, 234.000],
  ["M9", 174.312, 319.600],
  ["M9", 174.312, 321.200],
  ["M9", 174.312, 322.800],
  ["M9", 174.312, 324.400],
  ["M9", 174.312, 326.000],
  ["M9", 174.312, 327.600],
  ["M9", 174.312, 329.200],
  ["M9", 174.312, 330.800],
  ["M9", 174.312, 332.400],
  ["M9", 174.312, 334.000],
  ["M9", 174.312, 419.600],
  ["M9", 174.312, 421.200],
  ["M9", 174.312, 422.800],
  ["M9", 174.312, 424.400],
  ["M9", 174.312, 426.000],
  ["M9", 174.312, 427.600],
  ["M9", 174.312, 429.200],
  ["M9", 174.312, 430.800],
  ["M9", 174.312, 432.400],
  ["M9", 174.312, 434.000],
  ["M9", 224.312, 69.600],
  ["M9", 224.312, 71.200],
  ["M9", 224.312, 72.800],
  ["M9", 224.312, 74.400],
  ["M9", 224.312, 76.000],
  ["M9", 224.312, 77.600],
  ["M9", 224.312, 79.200],
  ["M9", 224.312, 80.800],
  ["M9", 224.312, 82.400],
  ["M9", 224.312, 84.000],
  ["M9", 224.312, 169.600],
  ["M9", 224.312, 171.200],
  ["M9", 224.312, 172.800],
  ["M9", 224.312, 174.400],
  ["M9", 224.312, 176.000],
  ["M9", 224.312, 177.600],
  ["M9", 224.312, 179.200],
  ["M9", 224.312, 180.800],
  ["M9", 224.312, 182.400],
  ["M9", 224.312, 184.000],
  ["M9", 224.312, 269.600],
  ["M9", 224.312, 271.200],
  ["M9", 224.312, 272.800],
  ["M9", 224.312, 274.400],
  ["M9", 224.312, 276.000],
  ["M9", 224.312, 277.600],
  ["M9", 224.312, 279.200],
  ["M9", 224.312, 280.800],
  ["M9", 224.312, 282.400],
  ["M9", 224.312, 284.000],
  ["M9", 224.312, 369.600],
  ["M9", 224.312, 371.200],
  ["M9", 224.312, 372.800],
  ["M9", 224.312, 374.400],
  ["M9", 224.312, 376.000],
  ["M9", 224.312, 377.600],
  ["M9", 224.312, 379.200],
  ["M9", 224.312, 380.800],
  ["M9", 224.312, 382.400],
  ["M9", 224.312, 384.000],
  ["M9", 274.312, 19.600],
  ["M9", 274.312, 21.200],
  ["M9", 274.312, 22.800],
  ["M9", 274.312, 24.400],
  ["M9", 274.312, 26.000],
  ["M9", 274.312, 27.600],
  ["M9", 274.312, 29.200],
  ["M9", 274.312, 30.800],
  ["M9", 274.312, 32.400],
  ["M9", 274.312, 34.000],
  ["M9", 274.312, 119.600],
  ["M9", 274.312, 121.200],
  ["M9", 274.312, 122.800],
  ["M9", 274.312, 124.400],
  ["M9", 274.312, 126.000],
  ["M9", 274.312, 127.600],
  ["M9", 274.312, 129.200],
  ["M9", 274.312, 130.800],
  ["M9", 274.312, 132.400],
  ["M9", 274.312, 134.000],
  ["M9", 274.312, 219.600],
  ["M9", 274.312, 221.200],
  ["M9", 274.312, 222.800],
  ["M9", 274.312, 224.400],
  ["M9", 274.312, 226.000],
  ["M9", 274.312, 227.600],
  ["M9", 274.312, 229.200],
  ["M9", 274.312, 230.800],
  ["M9", 274.312, 232.400],
  ["M9", 274.312, 234.000],
  ["M9", 274.312, 319.600],
  ["M9", 274.312, 321.200],
  ["M9", 274.312, 322.800],
  ["M9", 274.312, 324.400],
  ["M9", 274.312, 326.000],
  ["M9", 274.312, 327.600],
  ["M9", 274.312, 329.200],
  ["M9", 274.312, 330.800],
  ["M9", 274.312, 332.400],
  ["M9", 274.312, 334.000],
  ["M9", 274.312, 419.600],
  ["M9", 274.312, 421.200],
  ["M9", 274.312, 422.800],
  ["M9", 274.312, 424.400],
  ["M9", 274.312, 426.000],
  ["M9", 274.312, 427.600],
  ["M9", 274.312, 429.200],
  ["M9", 274.312, 430.800],
  ["M9", 274.312, 432.400],
  ["M9", 274.312, 434.000],
  ["M9", 324.312, 69.600],
  ["M9", 324.312, 71.200],
  ["M9", 324.312, 72.800],
  ["M9", 324.312, 74.400],
  ["M9", 324.312, 76.000],
  ["M9", 324.312, 77.600],
  ["M9", 324.312, 79.200],
  ["M9", 324.312, 80.800],
  ["M9", 324.312, 82.400],
  ["M9", 324.312, 84.000],
  ["M9", 324.312, 169.600],
  ["M9", 324.312, 171.200],
  ["M9", 324.312, 172.800],
  ["M9", 324.312, 174.400],
  ["M9", 324.312, 176.000],
  ["M9", 324.312, 177.600],
  ["M9", 324.312, 179.200],
  ["M9", 324.312, 180.800],
  ["M9", 324.312, 182.400],
  ["M9", 324.312, 184.000],
  ["M9", 324.312, 269.600],
  ["M9", 324.312, 271.200],
  ["M9", 324.312, 272.800],
  ["M9", 324.312, 274.400],
  ["M9", 324.312, 276.000],
  ["M9", 324.312, 277.600],
  ["M9", 324.312, 279.200],
  ["M9", 324.312, 280.800],
  ["M9", 324.312, 282.400],
  ["M9", 324.312, 284.000],
  ["M9", 324.312, 369.600],
  ["M9", 324.312, 371.200],
  ["M9", 324.312, 372.800],
  ["M9", 324.312, 374.400],
  ["M9", 324.312, 376.000],
  ["M9", 324.312, 377.600],
  ["M9", 324.312, 379.200],
  ["M9", 324.312, 380.800],
  ["M9", 324.312, 382.400],
  ["M9", 324.312, 384.000],
  ["M9", 374.312, 19.600],
  ["M9", 374.312, 21.200],
  ["M9", 374.312, 22.800],
  ["M9", 374.312, 24.400],
  ["M9", 374.312, 26.000],
  ["M9", 374.312, 27.600],
  ["M9", 374.312, 29.200],
  ["M9", 374.312, 30.800],
  ["M9", 374.312, 32.400],
  ["M9", 374.312, 34.000],
  ["M9", 374.312, 119.600],
  ["M9", 374.312, 121.200],
  ["M9", 374.312, 122.800],
  ["M9", 374.312, 124.400],
  ["M9", 374.312, 126.000],
  ["M9", 374.312, 127.600],
  ["M9", 374.312, 129.200],
  ["M9", 374.312, 130.800],
  ["M9", 374.312, 132.400],
  ["M9", 374.312, 134.000],
  ["M9", 374.312, 219.600],
  ["M9", 374.312, 221.200],
  ["M9", 374.312, 222.800],
  ["M9", 374.312, 224.400],
  ["M9", 374.312, 226.000],
  ["M9", 374.312, 227.600],
  ["M9", 374.312, 229.200],
  ["M9", 374.312, 230.800],
  ["M9", 374.312, 232.400],
  ["M9", 374.312, 234.000],
  ["M9", 374.312, 319.600],
  ["M9", 374.312, 321.200],
  ["M9", 374.312, 322.800],
  ["M9", 374.312, 324.400],
  ["M9", 374.312, 326.000],
  ["M9", 374.312, 327.600],
  ["M9", 374.312, 329.200],
  ["M9", 374.312, 330.800],
  ["M9", 374.312, 332.400],
  ["M9", 374.312, 334.000],
  ["M9", 374.312, 419.600],
  ["M9", 374.312, 421.200],
  ["M9", 374.312, 422.800],
  ["M9", 374.312, 424.400],
  ["M9", 374.312, 426.000],
  ["M9", 374.312, 427.600],
  ["M9", 374.312, 429.200],
  ["M9", 374.312, 430.800],
  ["M9", 374.312, 432.400],
  ["M9", 374.312, 434.000],
  ["M9", 424.312, 69.600],
  ["M9", 424.312, 71.200],
  ["M9", 424.312, 72.800],
  ["M9", 424.312, 74.400],
  ["M9", 424.312, 76.000],
  ["M9", 424.312, 77.600],
  ["M9", 424.312, 79.200],
  ["M9", 424.312, 80.800],
  ["M9", 424.312, 82.400],
  ["M9", 424.312, 84.000],
  ["M9", 424.312, 169.600],
  ["M9", 424.312, 171.200],
  ["M9", 424.312, 172.800],
  ["M9", 424.312, 174.400],
  ["M9", 424.312, 176.000],
  ["M9", 424.312, 177.600],
  ["M9", 424.312, 179.200],
  ["M9", 424.312, 180.800],
  ["M9", 424.312, 182.400],
  ["M9", 424.312, 184.000],
  ["M9", 424.312, 269.600],
  ["M9", 424.312, 271.200],
  ["M9", 424.312, 272.800],
  ["M9", 424.312, 274.400],
  ["M9", 424.312, 276.000],
  ["M9", 424.312, 277.600],
  ["M9", 424.312, 279.200],
  ["M9", 424.312, 280.800],
  ["M9", 424.312, 282.400],
  ["M9", 424.312, 284.000],
  ["M9", 424.312, 369.600],
  ["M9", 424.312, 371.200],
  ["M9", 424.312, 372.800],
  ["M9", 424.312, 374.400],
  ["M9", 424.312, 376.000],
  ["M9", 424.312, 377.600],
  ["M9", 424.312, 379.200],
  ["M9", 424.312, 380.800],
  ["M9", 424.312, 382.400],
  ["M9", 424.312, 384.000],
  ["M9", 474.312, 19.600],
  ["M9", 474.312, 21.200],
  ["M9", 474.312, 22.800],
  ["M9", 474.312, 24.400],
  ["M9", 474.312, 26.000],
  ["M9", 474.312, 27.600],
  ["M9", 474.312, 29.200],
  ["M9", 474.312, 30.800],
  ["M9", 474.312, 32.400],
  ["M9", 474.312, 34.000],
  ["M9", 474.312, 119.600],
  ["M9", 474.312, 121.200],
  ["M9", 474.312, 122.800],
  ["M9", 474.312, 124.400],
  ["M9", 474.312, 126.000],
  ["M9", 474.312, 127.600],
  ["M9", 474.312, 129.200],
  ["M9", 474.312, 130.800],
  ["M9", 474.312, 132.400],
  ["M9", 474.312, 134.000],
  ["M9", 474.312, 219.600],
  ["M9", 474.312, 221.200],
  ["M9", 474.312, 222.800],
  ["M9", 474.312, 224.400],
  ["M9", 474.312, 226.000],
  ["M9", 474.312, 227.600],
  ["M9", 474.312, 229.200],
  ["M9", 474.312, 230.800],
  ["M9", 474.312, 232.400],
  ["M9", 474.312, 234.000],
  ["M9", 474.312, 319.600],
  ["M9", 474.312, 321.200],
  ["M9", 474.312, 322.800],
  ["M9", 474.312, 324.400],
  ["M9", 474.312, 326.000],
  ["M9", 474.312, 327.600],
  ["M9", 474.312, 329.200],
  ["M9", 474.312, 330.800],
  ["M9", 474.312, 332.400],
  ["M9", 474.312, 334.000],
  ["M9", 474.312, 419.600],
  ["M9", 474.312, 421.200],
  ["M9", 474.312, 422.800],
  ["M9", 474.312, 424.400],
  ["M9", 474.312, 426.000],
  ["M9", 474.312, 427.600],
  ["M9", 474.312, 429.200],
  ["M9", 474.312, 430.800],
  ["M9", 474.312, 432.400],
  ["M9", 474.312, 434.000],
  ["M9", 524.312, 69.600],
  ["M9", 524.312, 71.200],
  ["M9", 524.312, 72.800],
  ["M9", 524.312, 74.400],
  ["M9", 524.312, 76.000],
  ["M9", 524.312, 77.600],
  ["M9", 524.312, 79.200],
  ["M9", 524.312, 80.800],
  ["M9", 524.312, 82.400],
  ["M9", 524.312, 84.000],
  ["M9", 524.312, 169.600],
  ["M9", 524.312, 171.200],
  ["M9", 524.312, 172.800],
  ["M9", 524.312, 174.400],
  ["M9", 524.312, 176.000],
  ["M9", 524.312, 177.600],
  ["M9", 524.312, 179.200],
  ["M9", 524.312, 180.800],
  ["M9", 524.312, 182.400],
  ["M9", 524.312, 184.000],
  ["M9", 524.312, 269.600],
  ["M9", 524.312, 271.200],
  ["M9", 524.312, 272.800],
  ["M9", 524.312, 274.400],
  ["M9", 524.312, 276.000],
  ["M9", 524.312, 277.600],
  ["M9", 524.312, 279.200],
  ["M9", 524.312, 280.800],
  ["M9", 524.312, 282.400],
  ["M9", 524.312, 284.000],
  ["M9", 524.312, 369.600],
  ["M9", 524.312, 371.200],
  ["M9", 524.312, 372.800],
  ["M9", 524.312, 374.400],
  ["M9", 524.312, 376.000],
  ["M9", 524.312, 377.600],
  ["M9", 524.312, 379.200],
  ["M9", 524.312, 380.800],
  ["M9", 524.312, 382.400],
  ["M9", 524.312, 384.000],
  ["M9", 574.312, 19.600],
  ["M9", 574.312, 21.200],
  ["M9", 574.312, 22.800],
  ["M9", 574.312, 24.400],
  ["M9", 574.312, 26.000],
  ["M9", 574.312, 27.600],
  ["M9", 574.312, 29.200],
  ["M9", 574.312, 30.800],
  ["M9", 574.312, 32.400],
  ["M9", 574.312, 34.000],
  ["M9", 574.312, 119.600],
  ["M9", 574.312, 121.200],
  ["M9", 574.312, 122.800],
  ["M9", 574.312, 124.400],
  ["M9", 574.312, 126.000],
  ["M9", 574.312, 127.600],
  ["M9", 574.312, 129.200],
  ["M9", 574.312, 130.800],
  ["M9", 574.312, 132.400],
  ["M9", 574.312, 134.000],
  ["M9", 574.312, 219.600],
  ["M9", 574.312, 221.200],
  ["M9", 574.312, 222.800],
  ["M9", 574.312, 224.400],
  ["M9", 574.312, 226.000],
  ["M9", 574.312, 227.600],
  ["M9", 574.312, 229.200],
  ["M9", 574.312, 230.800],
  ["M9", 574.312, 232.400],
  ["M9", 574.312, 234.000],
  ["M9", 574.312, 319.600],
  ["M9", 574.312, 321.200],
  ["M9", 574.312, 322.800],
  ["M9", 574.312, 324.400],
  ["M9", 574.312, 326.000],
  ["M9", 574.312, 327.600],
  ["M9", 574.312, 329.200],
  ["M9", 574.312, 330.800],
  ["M9", 574.312, 332.400],
  ["M9", 574.312, 334.000],
  ["M9", 574.312, 419.600],
  ["M9", 574.312, 421.200],
  ["M9", 574.312, 422.800],
  ["M9", 574.312, 424.400],
  ["M9", 574.312, 426.000],
  ["M9", 574.312, 427.600],
  ["M9", 574.312, 429.200],
  ["M9", 574.312, 430.800],
  ["M9", 574.312, 432.400],
  ["M9", 574.312, 434.000],
  ["M9", 624.312, 69.600],
  ["M9", 624.312, 71.200],
  ["M9", 624.312, 72.800],
  ["M9", 624.312, 74.400],
  ["M9", 624.312, 76.000],
  ["M9", 624.312, 77.600],
  ["M9", 624.312, 79.200],
  ["M9", 624.312, 80.800],
  ["M9", 624.312, 82.400],
  ["M9", 624.312, 84.000],
  ["M9", 624.312, 169.600],
  ["M9", 624.312, 171.200],
  ["M9", 624.312, 172.800],
  ["M9", 624.312, 174.400],
  ["M9", 624.312, 176.000],
  ["M9", 624.312, 177.600],
  ["M9", 624.312, 179.200],
  ["M9", 624.312, 180.800],
  ["M9", 624.312, 182.400],
  ["M9", 624.312, 184.000],
  ["M9", 624.312, 269.600],
  ["M9", 624.312, 271.200],
  ["M9", 624.312, 272.800],
  ["M9", 624.312, 274.400],
  ["M9", 624.312, 276.000],
  ["M9", 624.312, 277.600],
  ["M9", 624.312, 279.200],
  ["M9", 624.312, 280.800],
  ["M9", 624.312, 282.400],
  ["M9", 624.312, 284.000],
  ["M9", 624.312, 369.600],
  ["M9", 624.312, 371.200],
  ["M9", 624.312, 372.800],
  ["M9", 624.312, 374.400],
  ["M9", 624.312, 376.000],
  ["M9", 624.312, 377.600],
  ["M9", 624.312, 379.200],
  ["M9", 624.312, 380.800],
  ["M9", 624.312, 382.400],
  ["M9", 624.312, 384.000],
  ["M9", 674.312, 19.600],
  ["M9", 674.312, 21.200],
  ["M9", 674.312, 22.800],
  ["M9", 674.312, 24.400],
  ["M9", 674.312, 26.000],
  ["M9", 674.312, 27.600],
  ["M9", 674.312, 29.200],
  ["M9", 674.312, 30.800],
  ["M9", 674.312, 32.400],
  ["M9", 674.312, 34.000],
  ["M9", 674.312, 119.600],
  ["M9", 674.312, 121.200],
  ["M9", 674.312, 122.800],
  ["M9", 674.312, 124.400],
  ["M9", 674.312, 126.000],
  ["M9", 674.312, 127.600],
  ["M9", 674.312, 129.200],
  ["M9", 674.312, 130.800],
  ["M9", 674.312, 132.400],
  ["M9", 674.312, 134.000],
  ["M9", 674.312, 219.600],
  ["M9", 674.312, 221.200],
  ["M9", 674.312, 222.800],
  ["M9", 674.312, 224.400],
  ["M9", 674.312, 226.000],
  ["M9", 674.312, 227.600],
  ["M9", 674.312, 229.200],
  ["M9", 674.312, 230.800],
  ["M9", 674.312, 232.400],
  ["M9", 674.312, 234.000],
  ["M9", 674.312, 319.600],
  ["M9", 674.312, 321.200],
  ["M9", 674.312, 322.800],
  ["M9", 674.312, 324.400],
  ["M9", 674.312, 326.000],
  ["M9", 674.312, 327.600],
  ["M9", 674.312, 329.200],
  ["M9", 674.312, 330.800],
  ["M9", 674.312, 332.400],
  ["M9", 674.312, 334.000],
  ["M9", 674.312, 419.600],
  ["M9", 674.312, 421.200],
  ["M9", 674.312, 422.800],
  ["M9", 674.312, 424.400],
  ["M9", 674.312, 426.000],
  ["M9", 674.312, 427.600],
  ["M9", 674.312, 429.200],
  ["M9", 674.312, 430.800],
  ["M9", 674.312, 432.400],
  ["M9", 674.312, 434.000],
  ["M9", 724.312, 69.600],
  ["M9", 724.312, 71.200],
  ["M9", 724.312, 72.800],
  ["M9", 724.312, 74.400],
  ["M9", 724.312, 76.000],
  ["M9", 724.312, 77.600],
  ["M9", 724.312, 79.200],
  ["M9", 724.312, 80.800],
  ["M9", 724.312, 82.400],
  ["M9", 724.312, 84.000],
  ["M9", 724.312, 169.600],
  ["M9", 724.312, 171.200],
  ["M9", 724.312, 172.800],
  ["M9", 724.312, 174.400],
  ["M9", 724.312, 176.000],
  ["M9", 724.312, 177.600],
  ["M9", 724.312, 179.200],
  ["M9", 724.312, 180.800],
  ["M9", 724.312, 182.400],
  ["M9", 724.312, 184.000],
  ["M9", 724.312, 269.600],
  ["M9", 724.312, 271.200],
  ["M9", 724.312, 272.800],
  ["M9", 724.312, 274.400],
  ["M9", 724.312, 276.000],
  ["M9", 724.312, 277.600],
  ["M9", 724.312, 279.200],
  ["M9", 724.312, 280.800],
  ["M9", 724.312, 282.400],
  ["M9", 724.312, 284.000],
  ["M9", 724.312, 369.600],
  ["M9", 724.312, 371.200],
  ["M9", 724.312, 372.800],
  ["M9", 724.312, 374.400],
  ["M9", 724.312, 376.000],
  ["M9", 724.312, 377.600],
  ["M9", 724.312, 379.200],
  ["M9", 724.312, 380.800],
  ["M9", 724.312, 382.400],
  ["M9", 724.312, 384.000],
  ["M9", 774.312, 19.600],
  ["M9", 774.312, 21.200],
  ["M9", 774.312, 22.800],
  ["M9", 774.312, 24.400],
  ["M9", 774.312, 26.000],
  ["M9", 774.312, 27.600],
  ["M9", 774.312, 29.200],
  ["M9", 774.312, 30.800],
  ["M9", 774.312, 32.400],
  ["M9", 774.312, 34.000],
  ["M9", 774.312, 119.600],
  ["M9", 774.312, 121.200],
  ["M9", 774.312, 122.800],
  ["M9", 774.312, 124.400],
  ["M9", 774.312, 126.000],
  ["M9", 774.312, 127.600],
  ["M9", 774.312, 129.200],
  ["M9", 774.312, 130.800],
  ["M9", 774.312, 132.400],
  ["M9", 774.312, 134.000],
  ["M9", 774.312, 219.600],
  ["M9", 774.312, 221.200],
  ["M9", 774.312, 222.800],
  ["M9", 774.312, 224.400],
  ["M9", 774.312, 226.000],
  ["M9", 774.312, 227.600],
  ["M9", 774.312, 229.200],
  ["M9", 774.312, 230.800],
  ["M9", 774.312, 232.400],
  ["M9", 774.312, 234.000],
  ["M9", 774.312, 319.600],
  ["M9", 774.312, 321.200],
  ["M9", 774.312, 322.800],
  ["M9", 774.312, 324.400],
  ["M9", 774.312, 326.000],
  ["M9", 774.312, 327.600],
  ["M9", 774.312, 329.200],
  ["M9", 774.312, 330.800],
  ["M9", 774.312, 332.400],
  ["M9", 774.312, 334.000],
  ["M9", 774.312, 419.600],
  ["M9", 774.312, 421.200],
  ["M9", 774.312, 422.800],
  ["M9", 774.312, 424.400],
  ["M9", 774.312, 426.000],
  ["M9", 774.312, 427.600],
  ["M9", 774.312, 429.200],
  ["M9", 774.312, 430.800],
  ["M9", 774.312, 432.400],
  ["M9", 774.312, 434.000],
  ["M9", 824.312, 69.600],
  ["M9", 824.312, 71.200],
  ["M9", 824.312, 72.800],
  ["M9", 824.312, 74.400],
  ["M9", 824.312, 76.000],
  ["M9", 824.312, 77.600],
  ["M9", 824.312, 79.200],
  ["M9", 824.312, 80.800],
  ["M9", 824.312, 82.400],
  ["M9", 824.312, 84.000],
  ["M9", 824.312, 169.600],
  ["M9", 824.312, 171.200],
  ["M9", 824.312, 172.800],
  ["M9", 824.312, 174.400],
  ["M9", 824.312, 176.000],
  ["M9", 824.312, 177.600],
  ["M9", 824.312, 179.200],
  ["M9", 824.312, 180.800],
  ["M9", 824.312, 182.400],
  ["M9", 824.312, 184.000],
  ["M9", 824.312, 269.600],
  ["M9", 824.312, 271.200],
  ["M9", 824.312, 272.800],
  ["M9", 824.312, 274.400],
  ["M9", 824.312, 276.000],
  ["M9", 824.312, 277.600],
  ["M9", 824.312, 279.200],
  ["M9", 824.312, 280.800],
  ["M9", 824.312, 282.400],
  ["M9", 824.312, 284.000],
  ["M9", 824.312, 369.600],
  ["M9", 824.312, 371.200],
  ["M9", 824.312, 372.800],
  ["M9", 824.312, 374.400],
  ["M9", 824.312, 376.000],
  ["M9", 824.312, 377.600],
  ["M9", 824.312, 379.200],
  ["M9", 824.312, 380.800],
  ["M9", 824.312, 382.400],
  ["M9", 824.312, 384.000],
  ["M9", 874.312, 19.600],
  ["M9", 874.312, 21.200],
  ["M9", 874.312, 22.800],
  ["M9", 874.312, 24.400],
  ["M9", 874.312, 26.000],
  ["M9", 874.312, 27.600],
  ["M9", 874.312, 29.200],
  ["M9", 874.312, 30.800],
  ["M9", 874.312, 32.400],
  ["M9", 874.312, 34.000],
  ["M9", 874.312, 119.600],
  ["M9", 874.312, 121.200],
  ["M9", 874.312, 122.800],
  ["M9", 874.312, 124.400],
  ["M9", 874.312, 126.000],
  ["M9", 874.312, 127.600],
  ["M9", 874.312, 129.200],
  ["M9", 874.312, 130.800],
  ["M9", 874.312, 132.400],
  ["M9", 874.312, 134.000],
  ["M9", 874.312, 219.600],
  ["M9", 874.312, 221.200],
  ["M9", 874.312, 222.800],
  ["M9", 874.312, 224.400],
  ["M9", 874.312, 226.000],
  ["M9", 874.312, 227.600],
  ["M9", 874.312, 229.200],
  ["M9", 874.312, 230.800],
  ["M9", 874.312, 232.400],
  ["M9", 874.312, 234.000],
  ["M9", 874.312, 319.600],
  ["M9", 874.312, 321.200],
  ["M9", 874.312, 322.800],
  ["M9", 874.312, 324.400],
  ["M9", 874.312, 326.000],
  ["M9", 874.312, 327.600],
  ["M9", 874.312, 329.200],
  ["M9", 874.312, 330.800],
  ["M9", 874.312, 332.400],
  ["M9", 874.312, 334.000],
  ["M9", 874.312, 419.600],
  ["M9", 874.312, 421.200],
  ["M9", 874.312, 422.800],
  ["M9", 874.312, 424.400],
  ["M9", 874.312, 426.000],
  ["M9", 874.312, 427.600],
  ["M9", 874.312, 429.200],
  ["M9", 874.312, 430.800],
  ["M9", 874.312, 432.400],
  ["M9", 874.312, 434.000],
  ["M9", 924.312, 69.600],
  ["M9", 924.312, 71.200],
  ["M9", 924.312, 72.800],
  ["M9", 924.312, 74.400],
  ["M9", 924.312, 76.000],
  ["M9", 924.312, 77.600],
  ["M9", 924.312, 79.200],
  ["M9", 924.312, 80.800],
  ["M9", 924.312, 82.400],
  ["M9", 924.312, 84.000],
  ["M9", 924.312, 169.600],
  ["M9", 924.312, 171.200],
  ["M9", 924.312, 172.800],
  ["M9", 924.312, 174.400],
  ["M9", 924.312, 176.000],
  ["M9", 924.312, 177.600],
  ["M9", 924.312, 179.200],
  ["M9", 924.312, 180.800],
  ["M9", 924.312, 182.400],
  ["M9", 924.312, 184.000],
  ["M9", 924.312, 269.600],
  ["M9", 924.312, 271.200],
  ["M9", 924.312, 272.800],
  ["M9", 924.312, 274.400],
  ["M9", 924.312, 276.000],
  ["M9", 924.312, 277.600],
  ["M9", 924.312, 279.200],
  ["M9", 924.312, 280.800],
  ["M9", 924.312, 282.400],
  ["M9", 924.312, 284.000],
  ["M9", 924.312, 369.600],
  ["M9", 924.312, 371.200],
  ["M9", 924.312, 372.800],
  ["M9", 924.312, 374.400],
  ["M9", 924.312, 376.000],
  ["M9", 924.312, 377.600],
  ["M9", 924.312, 379.200],
  ["M9", 924.312, 380.800],
  ["M9", 924.312, 382.400],
  ["M9", 924.312, 384.000],
]
