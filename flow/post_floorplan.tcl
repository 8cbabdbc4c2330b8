# Scan flops replace the plain ones here, ahead of the power grid: scan_replace crashes on IHP once the grid exists.
# Their scan inputs stay open until stitching, after global placement.
scan_replace
