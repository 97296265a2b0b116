# Feed points of the top's supply bumps, written by flow/nat64_engine/grid.tcl
[power]
sources.VDD = [
  ["M9", 5.000, 5.000], ["M9", 5.000, 10.556], ["M9", 10.556, 5.000],
  ["M9", 10.556, 10.556], ["M9", 5.000, 49.444], ["M9", 5.000, 55.000],
  ["M9", 5.000, 60.556], ["M9", 10.556, 49.444], ["M9", 10.556, 55.000],
  ["M9", 10.556, 60.556], ["M9", 5.000, 99.444], ["M9", 5.000, 105.000],
  ["M9", 5.000, 110.556], ["M9", 10.556, 99.444], ["M9", 10.556, 105.000],
  ["M9", 10.556, 110.556], ["M9", 5.000, 149.444], ["M9", 5.000, 155.000],
  ["M9", 5.000, 160.556], ["M9", 10.556, 149.444], ["M9", 10.556, 155.000],
  ["M9", 10.556, 160.556], ["M9", 5.000, 199.444], ["M9", 5.000, 205.000],
  ["M9", 5.000, 210.556], ["M9", 10.556, 199.444], ["M9", 10.556, 205.000],
  ["M9", 10.556, 210.556], ["M9", 49.444, 5.000], ["M9", 49.444, 10.556],
  ["M9", 55.000, 5.000], ["M9", 55.000, 10.556], ["M9", 60.556, 5.000],
  ["M9", 60.556, 10.556], ["M9", 49.444, 49.444], ["M9", 49.444, 55.000],
  ["M9", 49.444, 60.556], ["M9", 55.000, 49.444], ["M9", 55.000, 55.000],
  ["M9", 55.000, 60.556], ["M9", 60.556, 49.444], ["M9", 60.556, 55.000],
  ["M9", 60.556, 60.556], ["M9", 49.444, 99.444], ["M9", 49.444, 105.000],
  ["M9", 49.444, 110.556], ["M9", 55.000, 99.444], ["M9", 55.000, 105.000],
  ["M9", 55.000, 110.556], ["M9", 60.556, 99.444], ["M9", 60.556, 105.000],
  ["M9", 60.556, 110.556], ["M9", 49.444, 149.444], ["M9", 49.444, 155.000],
  ["M9", 49.444, 160.556], ["M9", 55.000, 149.444], ["M9", 55.000, 155.000],
  ["M9", 55.000, 160.556], ["M9", 60.556, 149.444], ["M9", 60.556, 155.000],
  ["M9", 60.556, 160.556], ["M9", 49.444, 199.444], ["M9", 49.444, 205.000],
  ["M9", 49.444, 210.556], ["M9", 55.000, 199.444], ["M9", 55.000, 205.000],
  ["M9", 55.000, 210.556], ["M9", 60.556, 199.444], ["M9", 60.556, 205.000],
  ["M9", 60.556, 210.556], ["M9", 99.444, 5.000], ["M9", 99.444, 10.556],
  ["M9", 105.000, 5.000], ["M9", 105.000, 10.556], ["M9", 110.556, 5.000],
  ["M9", 110.556, 10.556], ["M9", 99.444, 49.444], ["M9", 99.444, 55.000],
  ["M9", 99.444, 60.556], ["M9", 105.000, 49.444], ["M9", 105.000, 55.000],
  ["M9", 105.000, 60.556], ["M9", 110.556, 49.444], ["M9", 110.556, 55.000],
  ["M9", 110.556, 60.556], ["M9", 99.444, 99.444], ["M9", 99.444, 105.000],
  ["M9", 99.444, 110.556], ["M9", 105.000, 99.444], ["M9", 105.000, 105.000],
  ["M9", 105.000, 110.556], ["M9", 110.556, 99.444], ["M9", 110.556, 105.000],
  ["M9", 110.556, 110.556], ["M9", 99.444, 149.444], ["M9", 99.444, 155.000],
  ["M9", 99.444, 160.556], ["M9", 105.000, 149.444], ["M9", 105.000, 155.000],
  ["M9", 105.000, 160.556], ["M9", 110.556, 149.444], ["M9", 110.556, 155.000],
  ["M9", 110.556, 160.556], ["M9", 99.444, 199.444], ["M9", 99.444, 205.000],
  ["M9", 99.444, 210.556], ["M9", 105.000, 199.444], ["M9", 105.000, 205.000],
  ["M9", 105.000, 210.556], ["M9", 110.556, 199.444], ["M9", 110.556, 205.000],
  ["M9", 110.556, 210.556], ["M9", 149.444, 5.000], ["M9", 149.444, 10.556],
  ["M9", 155.000, 5.000], ["M9", 155.000, 10.556], ["M9", 160.556, 5.000],
  ["M9", 160.556, 10.556], ["M9", 149.444, 49.444], ["M9", 149.444, 55.000],
  ["M9", 149.444, 60.556], ["M9", 155.000, 49.444], ["M9", 155.000, 55.000],
  ["M9", 155.000, 60.556], ["M9", 160.556, 49.444], ["M9", 160.556, 55.000],
  ["M9", 160.556, 60.556], ["M9", 149.444, 99.444], ["M9", 149.444, 105.000],
  ["M9", 149.444, 110.556], ["M9", 155.000, 99.444], ["M9", 155.000, 105.000],
  ["M9", 155.000, 110.556], ["M9", 160.556, 99.444], ["M9", 160.556, 105.000],
  ["M9", 160.556, 110.556], ["M9", 149.444, 149.444], ["M9", 149.444, 155.000],
  ["M9", 149.444, 160.556], ["M9", 155.000, 149.444], ["M9", 155.000, 155.000],
  ["M9", 155.000, 160.556], ["M9", 160.556, 149.444], ["M9", 160.556, 155.000],
  ["M9", 160.556, 160.556], ["M9", 149.444, 199.444], ["M9", 149.444, 205.000],
  ["M9", 149.444, 210.556], ["M9", 155.000, 199.444], ["M9", 155.000, 205.000],
  ["M9", 155.000, 210.556], ["M9", 160.556, 199.444], ["M9", 160.556, 205.000],
  ["M9", 160.556, 210.556], ["M9", 199.444, 5.000], ["M9", 199.444, 10.556],
  ["M9", 205.000, 5.000], ["M9", 205.000, 10.556], ["M9", 210.556, 5.000],
  ["M9", 210.556, 10.556], ["M9", 199.444, 49.444], ["M9", 199.444, 55.000],
  ["M9", 199.444, 60.556], ["M9", 205.000, 49.444], ["M9", 205.000, 55.000],
  ["M9", 205.000, 60.556], ["M9", 210.556, 49.444], ["M9", 210.556, 55.000],
  ["M9", 210.556, 60.556], ["M9", 199.444, 99.444], ["M9", 199.444, 105.000],
  ["M9", 199.444, 110.556], ["M9", 205.000, 99.444], ["M9", 205.000, 105.000],
  ["M9", 205.000, 110.556], ["M9", 210.556, 99.444], ["M9", 210.556, 105.000],
  ["M9", 210.556, 110.556], ["M9", 199.444, 149.444], ["M9", 199.444, 155.000],
  ["M9", 199.444, 160.556], ["M9", 205.000, 149.444], ["M9", 205.000, 155.000],
  ["M9", 205.000, 160.556], ["M9", 210.556, 149.444], ["M9", 210.556, 155.000],
  ["M9", 210.556, 160.556], ["M9", 199.444, 199.444], ["M9", 199.444, 205.000],
  ["M9", 199.444, 210.556], ["M9", 205.000, 199.444], ["M9", 205.000, 205.000],
  ["M9", 205.000, 210.556], ["M9", 210.556, 199.444], ["M9", 210.556, 205.000],
  ["M9", 210.556, 210.556], ["M9", 249.444, 5.000], ["M9", 249.444, 10.556],
  ["M9", 255.000, 5.000], ["M9", 255.000, 10.556], ["M9", 260.556, 5.000],
  ["M9", 260.556, 10.556], ["M9", 249.444, 49.444], ["M9", 249.444, 55.000],
  ["M9", 249.444, 60.556], ["M9", 255.000, 49.444], ["M9", 255.000, 55.000],
  ["M9", 255.000, 60.556], ["M9", 260.556, 49.444], ["M9", 260.556, 55.000],
  ["M9", 260.556, 60.556], ["M9", 249.444, 99.444], ["M9", 249.444, 105.000],
  ["M9", 249.444, 110.556], ["M9", 255.000, 99.444], ["M9", 255.000, 105.000],
  ["M9", 255.000, 110.556], ["M9", 260.556, 99.444], ["M9", 260.556, 105.000],
  ["M9", 260.556, 110.556], ["M9", 249.444, 149.444], ["M9", 249.444, 155.000],
  ["M9", 249.444, 160.556], ["M9", 255.000, 149.444], ["M9", 255.000, 155.000],
  ["M9", 255.000, 160.556], ["M9", 260.556, 149.444], ["M9", 260.556, 155.000],
  ["M9", 260.556, 160.556], ["M9", 249.444, 199.444], ["M9", 249.444, 205.000],
  ["M9", 249.444, 210.556], ["M9", 255.000, 199.444], ["M9", 255.000, 205.000],
  ["M9", 255.000, 210.556], ["M9", 260.556, 199.444], ["M9", 260.556, 205.000],
  ["M9", 260.556, 210.556], ["M9", 299.444, 5.000], ["M9", 299.444, 10.556],
  ["M9", 305.000, 5.000], ["M9", 305.000, 10.556], ["M9", 310.556, 5.000],
  ["M9", 310.556, 10.556], ["M9", 299.444, 49.444], ["M9", 299.444, 55.000],
  ["M9", 299.444, 60.556], ["M9", 305.000, 49.444], ["M9", 305.000, 55.000],
  ["M9", 305.000, 60.556], ["M9", 310.556, 49.444], ["M9", 310.556, 55.000],
  ["M9", 310.556, 60.556], ["M9", 299.444, 99.444], ["M9", 299.444, 105.000],
  ["M9", 299.444, 110.556], ["M9", 305.000, 99.444], ["M9", 305.000, 105.000],
  ["M9", 305.000, 110.556], ["M9", 310.556, 99.444], ["M9", 310.556, 105.000],
  ["M9", 310.556, 110.556], ["M9", 299.444, 149.444], ["M9", 299.444, 155.000],
  ["M9", 299.444, 160.556], ["M9", 305.000, 149.444], ["M9", 305.000, 155.000],
  ["M9", 305.000, 160.556], ["M9", 310.556, 149.444], ["M9", 310.556, 155.000],
  ["M9", 310.556, 160.556], ["M9", 299.444, 199.444], ["M9", 299.444, 205.000],
  ["M9", 299.444, 210.556], ["M9", 305.000, 199.444], ["M9", 305.000, 205.000],
  ["M9", 305.000, 210.556], ["M9", 310.556, 199.444], ["M9", 310.556, 205.000],
  ["M9", 310.556, 210.556], ["M9", 349.444, 5.000], ["M9", 349.444, 10.556],
  ["M9", 355.000, 5.000], ["M9", 355.000, 10.556], ["M9", 360.556, 5.000],
  ["M9", 360.556, 10.556], ["M9", 349.444, 49.444], ["M9", 349.444, 55.000],
  ["M9", 349.444, 60.556], ["M9", 355.000, 49.444], ["M9", 355.000, 55.000],
  ["M9", 355.000, 60.556], ["M9", 360.556, 49.444], ["M9", 360.556, 55.000],
  ["M9", 360.556, 60.556], ["M9", 349.444, 99.444], ["M9", 349.444, 105.000],
  ["M9", 349.444, 110.556], ["M9", 355.000, 99.444], ["M9", 355.000, 105.000],
  ["M9", 355.000, 110.556], ["M9", 360.556, 99.444], ["M9", 360.556, 105.000],
  ["M9", 360.556, 110.556], ["M9", 349.444, 149.444], ["M9", 349.444, 155.000],
  ["M9", 349.444, 160.556], ["M9", 355.000, 149.444], ["M9", 355.000, 155.000],
  ["M9", 355.000, 160.556], ["M9", 360.556, 149.444], ["M9", 360.556, 155.000],
  ["M9", 360.556, 160.556], ["M9", 349.444, 199.444], ["M9", 349.444, 205.000],
  ["M9", 349.444, 210.556], ["M9", 355.000, 199.444], ["M9", 355.000, 205.000],
  ["M9", 355.000, 210.556], ["M9", 360.556, 199.444], ["M9", 360.556, 205.000],
  ["M9", 360.556, 210.556],
]
sources.VSS = [
  ["M9", 24.444, 24.444], ["M9", 24.444, 30.000], ["M9", 24.444, 35.556],
  ["M9", 30.000, 24.444], ["M9", 30.000, 30.000], ["M9", 30.000, 35.556],
  ["M9", 35.556, 24.444], ["M9", 35.556, 30.000], ["M9", 35.556, 35.556],
  ["M9", 24.444, 74.444], ["M9", 24.444, 80.000], ["M9", 24.444, 85.556],
  ["M9", 30.000, 74.444], ["M9", 30.000, 80.000], ["M9", 30.000, 85.556],
  ["M9", 35.556, 74.444], ["M9", 35.556, 80.000], ["M9", 35.556, 85.556],
  ["M9", 24.444, 124.444], ["M9", 24.444, 130.000], ["M9", 24.444, 135.556],
  ["M9", 30.000, 124.444], ["M9", 30.000, 130.000], ["M9", 30.000, 135.556],
  ["M9", 35.556, 124.444], ["M9", 35.556, 130.000], ["M9", 35.556, 135.556],
  ["M9", 24.444, 174.444], ["M9", 24.444, 180.000], ["M9", 24.444, 185.556],
  ["M9", 30.000, 174.444], ["M9", 30.000, 180.000], ["M9", 30.000, 185.556],
  ["M9", 35.556, 174.444], ["M9", 35.556, 180.000], ["M9", 35.556, 185.556],
  ["M9", 24.444, 224.444], ["M9", 24.444, 230.000], ["M9", 24.444, 235.556],
  ["M9", 30.000, 224.444], ["M9", 30.000, 230.000], ["M9", 30.000, 235.556],
  ["M9", 35.556, 224.444], ["M9", 35.556, 230.000], ["M9", 35.556, 235.556],
  ["M9", 74.444, 24.444], ["M9", 74.444, 30.000], ["M9", 74.444, 35.556],
  ["M9", 80.000, 24.444], ["M9", 80.000, 30.000], ["M9", 80.000, 35.556],
  ["M9", 85.556, 24.444], ["M9", 85.556, 30.000], ["M9", 85.556, 35.556],
  ["M9", 74.444, 74.444], ["M9", 74.444, 80.000], ["M9", 74.444, 85.556],
  ["M9", 80.000, 74.444], ["M9", 80.000, 80.000], ["M9", 80.000, 85.556],
  ["M9", 85.556, 74.444], ["M9", 85.556, 80.000], ["M9", 85.556, 85.556],
  ["M9", 74.444, 124.444], ["M9", 74.444, 130.000], ["M9", 74.444, 135.556],
  ["M9", 80.000, 124.444], ["M9", 80.000, 130.000], ["M9", 80.000, 135.556],
  ["M9", 85.556, 124.444], ["M9", 85.556, 130.000], ["M9", 85.556, 135.556],
  ["M9", 74.444, 174.444], ["M9", 74.444, 180.000], ["M9", 74.444, 185.556],
  ["M9", 80.000, 174.444], ["M9", 80.000, 180.000], ["M9", 80.000, 185.556],
  ["M9", 85.556, 174.444], ["M9", 85.556, 180.000], ["M9", 85.556, 185.556],
  ["M9", 74.444, 224.444], ["M9", 74.444, 230.000], ["M9", 74.444, 235.556],
  ["M9", 80.000, 224.444], ["M9", 80.000, 230.000], ["M9", 80.000, 235.556],
  ["M9", 85.556, 224.444], ["M9", 85.556, 230.000], ["M9", 85.556, 235.556],
  ["M9", 124.444, 24.444], ["M9", 124.444, 30.000], ["M9", 124.444, 35.556],
  ["M9", 130.000, 24.444], ["M9", 130.000, 30.000], ["M9", 130.000, 35.556],
  ["M9", 135.556, 24.444], ["M9", 135.556, 30.000], ["M9", 135.556, 35.556],
  ["M9", 124.444, 74.444], ["M9", 124.444, 80.000], ["M9", 124.444, 85.556],
  ["M9", 130.000, 74.444], ["M9", 130.000, 80.000], ["M9", 130.000, 85.556],
  ["M9", 135.556, 74.444], ["M9", 135.556, 80.000], ["M9", 135.556, 85.556],
  ["M9", 124.444, 124.444], ["M9", 124.444, 130.000], ["M9", 124.444, 135.556],
  ["M9", 130.000, 124.444], ["M9", 130.000, 130.000], ["M9", 130.000, 135.556],
  ["M9", 135.556, 124.444], ["M9", 135.556, 130.000], ["M9", 135.556, 135.556],
  ["M9", 124.444, 174.444], ["M9", 124.444, 180.000], ["M9", 124.444, 185.556],
  ["M9", 130.000, 174.444], ["M9", 130.000, 180.000], ["M9", 130.000, 185.556],
  ["M9", 135.556, 174.444], ["M9", 135.556, 180.000], ["M9", 135.556, 185.556],
  ["M9", 124.444, 224.444], ["M9", 124.444, 230.000], ["M9", 124.444, 235.556],
  ["M9", 130.000, 224.444], ["M9", 130.000, 230.000], ["M9", 130.000, 235.556],
  ["M9", 135.556, 224.444], ["M9", 135.556, 230.000], ["M9", 135.556, 235.556],
  ["M9", 174.444, 24.444], ["M9", 174.444, 30.000], ["M9", 174.444, 35.556],
  ["M9", 180.000, 24.444], ["M9", 180.000, 30.000], ["M9", 180.000, 35.556],
  ["M9", 185.556, 24.444], ["M9", 185.556, 30.000], ["M9", 185.556, 35.556],
  ["M9", 174.444, 74.444], ["M9", 174.444, 80.000], ["M9", 174.444, 85.556],
  ["M9", 180.000, 74.444], ["M9", 180.000, 80.000], ["M9", 180.000, 85.556],
  ["M9", 185.556, 74.444], ["M9", 185.556, 80.000], ["M9", 185.556, 85.556],
  ["M9", 174.444, 124.444], ["M9", 174.444, 130.000], ["M9", 174.444, 135.556],
  ["M9", 180.000, 124.444], ["M9", 180.000, 130.000], ["M9", 180.000, 135.556],
  ["M9", 185.556, 124.444], ["M9", 185.556, 130.000], ["M9", 185.556, 135.556],
  ["M9", 174.444, 174.444], ["M9", 174.444, 180.000], ["M9", 174.444, 185.556],
  ["M9", 180.000, 174.444], ["M9", 180.000, 180.000], ["M9", 180.000, 185.556],
  ["M9", 185.556, 174.444], ["M9", 185.556, 180.000], ["M9", 185.556, 185.556],
  ["M9", 174.444, 224.444], ["M9", 174.444, 230.000], ["M9", 174.444, 235.556],
  ["M9", 180.000, 224.444], ["M9", 180.000, 230.000], ["M9", 180.000, 235.556],
  ["M9", 185.556, 224.444], ["M9", 185.556, 230.000], ["M9", 185.556, 235.556],
  ["M9", 224.444, 24.444], ["M9", 224.444, 30.000], ["M9", 224.444, 35.556],
  ["M9", 230.000, 24.444], ["M9", 230.000, 30.000], ["M9", 230.000, 35.556],
  ["M9", 235.556, 24.444], ["M9", 235.556, 30.000], ["M9", 235.556, 35.556],
  ["M9", 224.444, 74.444], ["M9", 224.444, 80.000], ["M9", 224.444, 85.556],
  ["M9", 230.000, 74.444], ["M9", 230.000, 80.000], ["M9", 230.000, 85.556],
  ["M9", 235.556, 74.444], ["M9", 235.556, 80.000], ["M9", 235.556, 85.556],
  ["M9", 224.444, 124.444], ["M9", 224.444, 130.000], ["M9", 224.444, 135.556],
  ["M9", 230.000, 124.444], ["M9", 230.000, 130.000], ["M9", 230.000, 135.556],
  ["M9", 235.556, 124.444], ["M9", 235.556, 130.000], ["M9", 235.556, 135.556],
  ["M9", 224.444, 174.444], ["M9", 224.444, 180.000], ["M9", 224.444, 185.556],
  ["M9", 230.000, 174.444], ["M9", 230.000, 180.000], ["M9", 230.000, 185.556],
  ["M9", 235.556, 174.444], ["M9", 235.556, 180.000], ["M9", 235.556, 185.556],
  ["M9", 224.444, 224.444], ["M9", 224.444, 230.000], ["M9", 224.444, 235.556],
  ["M9", 230.000, 224.444], ["M9", 230.000, 230.000], ["M9", 230.000, 235.556],
  ["M9", 235.556, 224.444], ["M9", 235.556, 230.000], ["M9", 235.556, 235.556],
  ["M9", 274.444, 24.444], ["M9", 274.444, 30.000], ["M9", 274.444, 35.556],
  ["M9", 280.000, 24.444], ["M9", 280.000, 30.000], ["M9", 280.000, 35.556],
  ["M9", 285.556, 24.444], ["M9", 285.556, 30.000], ["M9", 285.556, 35.556],
  ["M9", 274.444, 74.444], ["M9", 274.444, 80.000], ["M9", 274.444, 85.556],
  ["M9", 280.000, 74.444], ["M9", 280.000, 80.000], ["M9", 280.000, 85.556],
  ["M9", 285.556, 74.444], ["M9", 285.556, 80.000], ["M9", 285.556, 85.556],
  ["M9", 274.444, 124.444], ["M9", 274.444, 130.000], ["M9", 274.444, 135.556],
  ["M9", 280.000, 124.444], ["M9", 280.000, 130.000], ["M9", 280.000, 135.556],
  ["M9", 285.556, 124.444], ["M9", 285.556, 130.000], ["M9", 285.556, 135.556],
  ["M9", 274.444, 174.444], ["M9", 274.444, 180.000], ["M9", 274.444, 185.556],
  ["M9", 280.000, 174.444], ["M9", 280.000, 180.000], ["M9", 280.000, 185.556],
  ["M9", 285.556, 174.444], ["M9", 285.556, 180.000], ["M9", 285.556, 185.556],
  ["M9", 274.444, 224.444], ["M9", 274.444, 230.000], ["M9", 274.444, 235.556],
  ["M9", 280.000, 224.444], ["M9", 280.000, 230.000], ["M9", 280.000, 235.556],
  ["M9", 285.556, 224.444], ["M9", 285.556, 230.000], ["M9", 285.556, 235.556],
  ["M9", 324.444, 24.444], ["M9", 324.444, 30.000], ["M9", 324.444, 35.556],
  ["M9", 330.000, 24.444], ["M9", 330.000, 30.000], ["M9", 330.000, 35.556],
  ["M9", 335.556, 24.444], ["M9", 335.556, 30.000], ["M9", 335.556, 35.556],
  ["M9", 324.444, 74.444], ["M9", 324.444, 80.000], ["M9", 324.444, 85.556],
  ["M9", 330.000, 74.444], ["M9", 330.000, 80.000], ["M9", 330.000, 85.556],
  ["M9", 335.556, 74.444], ["M9", 335.556, 80.000], ["M9", 335.556, 85.556],
  ["M9", 324.444, 124.444], ["M9", 324.444, 130.000], ["M9", 324.444, 135.556],
  ["M9", 330.000, 124.444], ["M9", 330.000, 130.000], ["M9", 330.000, 135.556],
  ["M9", 335.556, 124.444], ["M9", 335.556, 130.000], ["M9", 335.556, 135.556],
  ["M9", 324.444, 174.444], ["M9", 324.444, 180.000], ["M9", 324.444, 185.556],
  ["M9", 330.000, 174.444], ["M9", 330.000, 180.000], ["M9", 330.000, 185.556],
  ["M9", 335.556, 174.444], ["M9", 335.556, 180.000], ["M9", 335.556, 185.556],
  ["M9", 324.444, 224.444], ["M9", 324.444, 230.000], ["M9", 324.444, 235.556],
  ["M9", 330.000, 224.444], ["M9", 330.000, 230.000], ["M9", 330.000, 235.556],
  ["M9", 335.556, 224.444], ["M9", 335.556, 230.000], ["M9", 335.556, 235.556],
  ["M9", 374.444, 24.444], ["M9", 374.444, 30.000], ["M9", 374.444, 35.556],
  ["M9", 380.000, 24.444], ["M9", 380.000, 30.000], ["M9", 380.000, 35.556],
  ["M9", 385.556, 24.444], ["M9", 385.556, 30.000], ["M9", 385.556, 35.556],
  ["M9", 374.444, 74.444], ["M9", 374.444, 80.000], ["M9", 374.444, 85.556],
  ["M9", 380.000, 74.444], ["M9", 380.000, 80.000], ["M9", 380.000, 85.556],
  ["M9", 385.556, 74.444], ["M9", 385.556, 80.000], ["M9", 385.556, 85.556],
  ["M9", 374.444, 124.444], ["M9", 374.444, 130.000], ["M9", 374.444, 135.556],
  ["M9", 380.000, 124.444], ["M9", 380.000, 130.000], ["M9", 380.000, 135.556],
  ["M9", 385.556, 124.444], ["M9", 385.556, 130.000], ["M9", 385.556, 135.556],
  ["M9", 374.444, 174.444], ["M9", 374.444, 180.000], ["M9", 374.444, 185.556],
  ["M9", 380.000, 174.444], ["M9", 380.000, 180.000], ["M9", 380.000, 185.556],
  ["M9", 385.556, 174.444], ["M9", 385.556, 180.000], ["M9", 385.556, 185.556],
  ["M9", 374.444, 224.444], ["M9", 374.444, 230.000], ["M9", 374.444, 235.556],
  ["M9", 380.000, 224.444], ["M9", 380.000, 230.000], ["M9", 380.000, 235.556],
  ["M9", 385.556, 224.444], ["M9", 385.556, 230.000], ["M9", 385.556, 235.556],
]
