# ============================================================================
# ifu_tall.sources.toml
# Grid feed points, written by flow/2_pdn.tcl
# ============================================================================

[power]
sources.VDD = [
    ["M9", 12.760, 6.265],
    ["M9", 12.760, 14.265],
    ["M9", 12.760, 22.265],
    ["M9", 6.360, 6.265],
    ["M9", 6.360, 14.265],
    ["M9", 6.360, 22.265],
    ["M9", 12.760, 56.265],
    ["M9", 12.760, 64.265],
    ["M9", 12.760, 72.265],
    ["M9", 6.360, 56.265],
    ["M9", 6.360, 64.265],
    ["M9", 6.360, 72.265],
    ["M9", 12.760, 106.265],
    ["M9", 12.760, 114.265],
    ["M9", 12.760, 122.265],
    ["M9", 6.360, 106.265],
    ["M9", 6.360, 114.265],
    ["M9", 6.360, 122.265],
    ["M9", 12.760, 156.265],
    ["M9", 12.760, 164.265],
    ["M9", 12.760, 172.265],
    ["M9", 6.360, 156.265],
    ["M9", 6.360, 164.265],
    ["M9", 6.360, 172.265],
    ["M9", 12.760, 206.265],
    ["M9", 12.760, 214.265],
    ["M9", 12.760, 222.265],
    ["M9", 6.360, 206.265],
    ["M9", 6.360, 214.265],
    ["M9", 6.360, 222.265],
    ["M9", 38.360, 31.265],
    ["M9", 38.360, 39.265],
    ["M9", 38.360, 47.265],
    ["M9", 31.960, 31.265],
    ["M9", 31.960, 39.265],
    ["M9", 31.960, 47.265],
    ["M9", 38.360, 81.265],
    ["M9", 38.360, 89.265],
    ["M9", 38.360, 97.265],
    ["M9", 31.960, 81.265],
    ["M9", 31.960, 89.265],
    ["M9", 31.960, 97.265],
    ["M9", 38.360, 131.265],
    ["M9", 38.360, 139.265],
    ["M9", 38.360, 147.265],
    ["M9", 31.960, 131.265],
    ["M9", 31.960, 139.265],
    ["M9", 31.960, 147.265],
    ["M9", 38.360, 181.265],
    ["M9", 38.360, 189.265],
    ["M9", 38.360, 197.265],
    ["M9", 31.960, 181.265],
    ["M9", 31.960, 189.265],
    ["M9", 31.960, 197.265],
    ["M9", 38.360, 231.265],
    ["M9", 38.360, 239.265],
    ["M9", 38.360, 247.265],
    ["M9", 31.960, 231.265],
    ["M9", 31.960, 239.265],
    ["M9", 31.960, 247.265],
    ["M9", 63.960, 6.265],
    ["M9", 63.960, 14.265],
    ["M9", 63.960, 22.265],
    ["M9", 57.560, 6.265],
    ["M9", 57.560, 14.265],
    ["M9", 57.560, 22.265],
    ["M9", 63.960, 56.265],
    ["M9", 63.960, 64.265],
    ["M9", 63.960, 72.265],
    ["M9", 57.560, 56.265],
    ["M9", 57.560, 64.265],
    ["M9", 57.560, 72.265],
    ["M9", 63.960, 106.265],
    ["M9", 63.960, 114.265],
    ["M9", 63.960, 122.265],
    ["M9", 57.560, 106.265],
    ["M9", 57.560, 114.265],
    ["M9", 57.560, 122.265],
    ["M9", 63.960, 156.265],
    ["M9", 63.960, 164.265],
    ["M9", 63.960, 172.265],
    ["M9", 57.560, 156.265],
    ["M9", 57.560, 164.265],
    ["M9", 57.560, 172.265],
    ["M9", 63.960, 206.265],
    ["M9", 63.960, 214.265],
    ["M9", 63.960, 222.265],
    ["M9", 57.560, 206.265],
    ["M9", 57.560, 214.265],
    ["M9", 57.560, 222.265],
    ["M9", 89.560, 31.265],
    ["M9", 89.560, 39.265],
    ["M9", 89.560, 47.265],
    ["M9", 83.160, 31.265],
    ["M9", 83.160, 39.265],
    ["M9", 83.160, 47.265],
    ["M9", 76.760, 31.265],
    ["M9", 76.760, 39.265],
    ["M9", 76.760, 47.265],
    ["M9", 89.560, 81.265],
    ["M9", 89.560, 89.265],
    ["M9", 89.560, 97.265],
    ["M9", 83.160, 81.265],
    ["M9", 83.160, 89.265],
    ["M9", 83.160, 97.265],
    ["M9", 76.760, 81.265],
    ["M9", 76.760, 89.265],
    ["M9", 76.760, 97.265],
    ["M9", 89.560, 131.265],
    ["M9", 89.560, 139.265],
    ["M9", 89.560, 147.265],
    ["M9", 83.160, 131.265],
    ["M9", 83.160, 139.265],
    ["M9", 83.160, 147.265],
    ["M9", 76.760, 131.265],
    ["M9", 76.760, 139.265],
    ["M9", 76.760, 147.265],
    ["M9", 89.560, 181.265],
    ["M9", 89.560, 189.265],
    ["M9", 89.560, 197.265],
    ["M9", 83.160, 181.265],
    ["M9", 83.160, 189.265],
    ["M9", 83.160, 197.265],
    ["M9", 76.760, 181.265],
    ["M9", 76.760, 189.265],
    ["M9", 76.760, 197.265],
    ["M9", 89.560, 231.265],
    ["M9", 89.560, 239.265],
    ["M9", 89.560, 247.265],
    ["M9", 83.160, 231.265],
    ["M9", 83.160, 239.265],
    ["M9", 83.160, 247.265],
    ["M9", 76.760, 231.265],
    ["M9", 76.760, 239.265],
    ["M9", 76.760, 247.265],
    ["M9", 115.160, 6.265],
    ["M9", 115.160, 14.265],
    ["M9", 115.160, 22.265],
    ["M9", 108.760, 6.265],
    ["M9", 108.760, 14.265],
    ["M9", 108.760, 22.265],
    ["M9", 102.360, 6.265],
    ["M9", 102.360, 14.265],
    ["M9", 102.360, 22.265],
    ["M9", 115.160, 56.265],
    ["M9", 115.160, 64.265],
    ["M9", 115.160, 72.265],
    ["M9", 108.760, 56.265],
    ["M9", 108.760, 64.265],
    ["M9", 108.760, 72.265],
    ["M9", 102.360, 56.265],
    ["M9", 102.360, 64.265],
    ["M9", 102.360, 72.265],
    ["M9", 115.160, 106.265],
    ["M9", 115.160, 114.265],
    ["M9", 115.160, 122.265],
    ["M9", 108.760, 106.265],
    ["M9", 108.760, 114.265],
    ["M9", 108.760, 122.265],
    ["M9", 102.360, 106.265],
    ["M9", 102.360, 114.265],
    ["M9", 102.360, 122.265],
    ["M9", 115.160, 156.265],
    ["M9", 115.160, 164.265],
    ["M9", 115.160, 172.265],
    ["M9", 108.760, 156.265],
    ["M9", 108.760, 164.265],
    ["M9", 108.760, 172.265],
    ["M9", 102.360, 156.265],
    ["M9", 102.360, 164.265],
    ["M9", 102.360, 172.265],
    ["M9", 115.160, 206.265],
    ["M9", 115.160, 214.265],
    ["M9", 115.160, 222.265],
    ["M9", 108.760, 206.265],
    ["M9", 108.760, 214.265],
    ["M9", 108.760, 222.265],
    ["M9", 102.360, 206.265],
    ["M9", 102.360, 214.265],
    ["M9", 102.360, 222.265],
    ["M9", 140.760, 31.265],
    ["M9", 140.760, 39.265],
    ["M9", 140.760, 47.265],
    ["M9", 134.360, 31.265],
    ["M9", 134.360, 39.265],
    ["M9", 134.360, 47.265],
    ["M9", 127.960, 31.265],
    ["M9", 127.960, 39.265],
    ["M9", 127.960, 47.265],
    ["M9", 140.760, 81.265],
    ["M9", 140.760, 89.265],
    ["M9", 140.760, 97.265],
    ["M9", 134.360, 81.265],
    ["M9", 134.360, 89.265],
    ["M9", 134.360, 97.265],
    ["M9", 127.960, 81.265],
    ["M9", 127.960, 89.265],
    ["M9", 127.960, 97.265],
    ["M9", 140.760, 131.265],
    ["M9", 140.760, 139.265],
    ["M9", 140.760, 147.265],
    ["M9", 134.360, 131.265],
    ["M9", 134.360, 139.265],
    ["M9", 134.360, 147.265],
    ["M9", 127.960, 131.265],
    ["M9", 127.960, 139.265],
    ["M9", 127.960, 147.265],
    ["M9", 140.760, 181.265],
    ["M9", 140.760, 189.265],
    ["M9", 140.760, 197.265],
    ["M9", 134.360, 181.265],
    ["M9", 134.360, 189.265],
    ["M9", 134.360, 197.265],
    ["M9", 127.960, 181.265],
    ["M9", 127.960, 189.265],
    ["M9", 127.960, 197.265],
    ["M9", 140.760, 231.265],
    ["M9", 140.760, 239.265],
    ["M9", 140.760, 247.265],
    ["M9", 134.360, 231.265],
    ["M9", 134.360, 239.265],
    ["M9", 134.360, 247.265],
    ["M9", 127.960, 231.265],
    ["M9", 127.960, 239.265],
    ["M9", 127.960, 247.265],
    ["M9", 166.360, 6.265],
    ["M9", 166.360, 14.265],
    ["M9", 166.360, 22.265],
    ["M9", 159.960, 6.265],
    ["M9", 159.960, 14.265],
    ["M9", 159.960, 22.265],
    ["M9", 153.560, 6.265],
    ["M9", 153.560, 14.265],
    ["M9", 153.560, 22.265],
    ["M9", 166.360, 56.265],
    ["M9", 166.360, 64.265],
    ["M9", 166.360, 72.265],
    ["M9", 159.960, 56.265],
    ["M9", 159.960, 64.265],
    ["M9", 159.960, 72.265],
    ["M9", 153.560, 56.265],
    ["M9", 153.560, 64.265],
    ["M9", 153.560, 72.265],
    ["M9", 166.360, 106.265],
    ["M9", 166.360, 114.265],
    ["M9", 166.360, 122.265],
    ["M9", 159.960, 106.265],
    ["M9", 159.960, 114.265],
    ["M9", 159.960, 122.265],
    ["M9", 153.560, 106.265],
    ["M9", 153.560, 114.265],
    ["M9", 153.560, 122.265],
    ["M9", 166.360, 156.265],
    ["M9", 166.360, 164.265],
    ["M9", 166.360, 172.265],
    ["M9", 159.960, 156.265],
    ["M9", 159.960, 164.265],
    ["M9", 159.960, 172.265],
    ["M9", 153.560, 156.265],
    ["M9", 153.560, 164.265],
    ["M9", 153.560, 172.265],
    ["M9", 166.360, 206.265],
    ["M9", 166.360, 214.265],
    ["M9", 166.360, 222.265],
    ["M9", 159.960, 206.265],
    ["M9", 159.960, 214.265],
    ["M9", 159.960, 222.265],
    ["M9", 153.560, 206.265],
    ["M9", 153.560, 214.265],
    ["M9", 153.560, 222.265]
]
sources.VSS = [
    ["M9", 15.960, 31.265],
    ["M9", 15.960, 39.265],
    ["M9", 15.960, 47.265],
    ["M9", 9.560, 31.265],
    ["M9", 9.560, 39.265],
    ["M9", 9.560, 47.265],
    ["M9", 3.160, 31.265],
    ["M9", 3.160, 39.265],
    ["M9", 3.160, 47.265],
    ["M9", 15.960, 81.265],
    ["M9", 15.960, 89.265],
    ["M9", 15.960, 97.265],
    ["M9", 9.560, 81.265],
    ["M9", 9.560, 89.265],
    ["M9", 9.560, 97.265],
    ["M9", 3.160, 81.265],
    ["M9", 3.160, 89.265],
    ["M9", 3.160, 97.265],
    ["M9", 15.960, 131.265],
    ["M9", 15.960, 139.265],
    ["M9", 15.960, 147.265],
    ["M9", 9.560, 131.265],
    ["M9", 9.560, 139.265],
    ["M9", 9.560, 147.265],
    ["M9", 3.160, 131.265],
    ["M9", 3.160, 139.265],
    ["M9", 3.160, 147.265],
    ["M9", 15.960, 181.265],
    ["M9", 15.960, 189.265],
    ["M9", 15.960, 197.265],
    ["M9", 9.560, 181.265],
    ["M9", 9.560, 189.265],
    ["M9", 9.560, 197.265],
    ["M9", 3.160, 181.265],
    ["M9", 3.160, 189.265],
    ["M9", 3.160, 197.265],
    ["M9", 15.960, 231.265],
    ["M9", 15.960, 239.265],
    ["M9", 9.560, 231.265],
    ["M9", 9.560, 239.265],
    ["M9", 3.160, 231.265],
    ["M9", 3.160, 239.265],
    ["M9", 41.560, 6.265],
    ["M9", 41.560, 14.265],
    ["M9", 41.560, 22.265],
    ["M9", 35.160, 6.265],
    ["M9", 35.160, 14.265],
    ["M9", 35.160, 22.265],
    ["M9", 28.760, 6.265],
    ["M9", 28.760, 14.265],
    ["M9", 28.760, 22.265],
    ["M9", 41.560, 56.265],
    ["M9", 41.560, 64.265],
    ["M9", 41.560, 72.265],
    ["M9", 35.160, 56.265],
    ["M9", 35.160, 64.265],
    ["M9", 35.160, 72.265],
    ["M9", 28.760, 56.265],
    ["M9", 28.760, 64.265],
    ["M9", 28.760, 72.265],
    ["M9", 41.560, 106.265],
    ["M9", 41.560, 114.265],
    ["M9", 41.560, 122.265],
    ["M9", 35.160, 106.265],
    ["M9", 35.160, 114.265],
    ["M9", 35.160, 122.265],
    ["M9", 28.760, 106.265],
    ["M9", 28.760, 114.265],
    ["M9", 28.760, 122.265],
    ["M9", 41.560, 156.265],
    ["M9", 41.560, 164.265],
    ["M9", 41.560, 172.265],
    ["M9", 35.160, 156.265],
    ["M9", 35.160, 164.265],
    ["M9", 35.160, 172.265],
    ["M9", 28.760, 156.265],
    ["M9", 28.760, 164.265],
    ["M9", 28.760, 172.265],
    ["M9", 41.560, 206.265],
    ["M9", 41.560, 214.265],
    ["M9", 41.560, 222.265],
    ["M9", 35.160, 206.265],
    ["M9", 35.160, 214.265],
    ["M9", 35.160, 222.265],
    ["M9", 28.760, 206.265],
    ["M9", 28.760, 214.265],
    ["M9", 28.760, 222.265],
    ["M9", 67.160, 31.265],
    ["M9", 67.160, 39.265],
    ["M9", 67.160, 47.265],
    ["M9", 60.760, 31.265],
    ["M9", 60.760, 39.265],
    ["M9", 60.760, 47.265],
    ["M9", 54.360, 31.265],
    ["M9", 54.360, 39.265],
    ["M9", 54.360, 47.265],
    ["M9", 67.160, 81.265],
    ["M9", 67.160, 89.265],
    ["M9", 67.160, 97.265],
    ["M9", 60.760, 81.265],
    ["M9", 60.760, 89.265],
    ["M9", 60.760, 97.265],
    ["M9", 54.360, 81.265],
    ["M9", 54.360, 89.265],
    ["M9", 54.360, 97.265],
    ["M9", 67.160, 131.265],
    ["M9", 67.160, 139.265],
    ["M9", 67.160, 147.265],
    ["M9", 60.760, 131.265],
    ["M9", 60.760, 139.265],
    ["M9", 60.760, 147.265],
    ["M9", 54.360, 131.265],
    ["M9", 54.360, 139.265],
    ["M9", 54.360, 147.265],
    ["M9", 67.160, 181.265],
    ["M9", 67.160, 189.265],
    ["M9", 67.160, 197.265],
    ["M9", 60.760, 181.265],
    ["M9", 60.760, 189.265],
    ["M9", 60.760, 197.265],
    ["M9", 54.360, 181.265],
    ["M9", 54.360, 189.265],
    ["M9", 54.360, 197.265],
    ["M9", 67.160, 231.265],
    ["M9", 67.160, 239.265],
    ["M9", 60.760, 231.265],
    ["M9", 60.760, 239.265],
    ["M9", 54.360, 231.265],
    ["M9", 54.360, 239.265],
    ["M9", 86.360, 6.265],
    ["M9", 86.360, 14.265],
    ["M9", 86.360, 22.265],
    ["M9", 79.960, 6.265],
    ["M9", 79.960, 14.265],
    ["M9", 79.960, 22.265],
    ["M9", 86.360, 56.265],
    ["M9", 86.360, 64.265],
    ["M9", 86.360, 72.265],
    ["M9", 79.960, 56.265],
    ["M9", 79.960, 64.265],
    ["M9", 79.960, 72.265],
    ["M9", 86.360, 106.265],
    ["M9", 86.360, 114.265],
    ["M9", 86.360, 122.265],
    ["M9", 79.960, 106.265],
    ["M9", 79.960, 114.265],
    ["M9", 79.960, 122.265],
    ["M9", 86.360, 156.265],
    ["M9", 86.360, 164.265],
    ["M9", 86.360, 172.265],
    ["M9", 79.960, 156.265],
    ["M9", 79.960, 164.265],
    ["M9", 79.960, 172.265],
    ["M9", 86.360, 206.265],
    ["M9", 86.360, 214.265],
    ["M9", 86.360, 222.265],
    ["M9", 79.960, 206.265],
    ["M9", 79.960, 214.265],
    ["M9", 79.960, 222.265],
    ["M9", 111.960, 31.265],
    ["M9", 111.960, 39.265],
    ["M9", 111.960, 47.265],
    ["M9", 105.560, 31.265],
    ["M9", 105.560, 39.265],
    ["M9", 105.560, 47.265],
    ["M9", 111.960, 81.265],
    ["M9", 111.960, 89.265],
    ["M9", 111.960, 97.265],
    ["M9", 105.560, 81.265],
    ["M9", 105.560, 89.265],
    ["M9", 105.560, 97.265],
    ["M9", 111.960, 131.265],
    ["M9", 111.960, 139.265],
    ["M9", 111.960, 147.265],
    ["M9", 105.560, 131.265],
    ["M9", 105.560, 139.265],
    ["M9", 105.560, 147.265],
    ["M9", 111.960, 181.265],
    ["M9", 111.960, 189.265],
    ["M9", 111.960, 197.265],
    ["M9", 105.560, 181.265],
    ["M9", 105.560, 189.265],
    ["M9", 105.560, 197.265],
    ["M9", 111.960, 231.265],
    ["M9", 111.960, 239.265],
    ["M9", 105.560, 231.265],
    ["M9", 105.560, 239.265],
    ["M9", 137.560, 6.265],
    ["M9", 137.560, 14.265],
    ["M9", 137.560, 22.265],
    ["M9", 131.160, 6.265],
    ["M9", 131.160, 14.265],
    ["M9", 131.160, 22.265],
    ["M9", 137.560, 56.265],
    ["M9", 137.560, 64.265],
    ["M9", 137.560, 72.265],
    ["M9", 131.160, 56.265],
    ["M9", 131.160, 64.265],
    ["M9", 131.160, 72.265],
    ["M9", 137.560, 106.265],
    ["M9", 137.560, 114.265],
    ["M9", 137.560, 122.265],
    ["M9", 131.160, 106.265],
    ["M9", 131.160, 114.265],
    ["M9", 131.160, 122.265],
    ["M9", 137.560, 156.265],
    ["M9", 137.560, 164.265],
    ["M9", 137.560, 172.265],
    ["M9", 131.160, 156.265],
    ["M9", 131.160, 164.265],
    ["M9", 131.160, 172.265],
    ["M9", 137.560, 206.265],
    ["M9", 137.560, 214.265],
    ["M9", 137.560, 222.265],
    ["M9", 131.160, 206.265],
    ["M9", 131.160, 214.265],
    ["M9", 131.160, 222.265],
    ["M9", 163.160, 31.265],
    ["M9", 163.160, 39.265],
    ["M9", 163.160, 47.265],
    ["M9", 156.760, 31.265],
    ["M9", 156.760, 39.265],
    ["M9", 156.760, 47.265],
    ["M9", 163.160, 81.265],
    ["M9", 163.160, 89.265],
    ["M9", 163.160, 97.265],
    ["M9", 156.760, 81.265],
    ["M9", 156.760, 89.265],
    ["M9", 156.760, 97.265],
    ["M9", 163.160, 131.265],
    ["M9", 163.160, 139.265],
    ["M9", 163.160, 147.265],
    ["M9", 156.760, 131.265],
    ["M9", 156.760, 139.265],
    ["M9", 156.760, 147.265],
    ["M9", 163.160, 181.265],
    ["M9", 163.160, 189.265],
    ["M9", 163.160, 197.265],
    ["M9", 156.760, 181.265],
    ["M9", 156.760, 189.265],
    ["M9", 156.760, 197.265],
    ["M9", 163.160, 231.265],
    ["M9", 163.160, 239.265],
    ["M9", 156.760, 231.265],
    ["M9", 156.760, 239.265]
]
