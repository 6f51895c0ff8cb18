# Written by flow/scripts/top_bumps.tcl from the top's power grid (make top-bumps).
[power]
sources.VDD = [
  ["M9", 26.080, 17.000],
  ["M9", 26.080, 21.000],
  ["M9", 26.080, 25.000],
  ["M9", 26.080, 29.000],
  ["M9", 26.080, 33.000],
  ["M9", 26.080, 67.000],
  ["M9", 26.080, 71.000],
  ["M9", 26.080, 75.000],
  ["M9", 26.080, 79.000],
  ["M9", 26.080, 83.000],
  ["M9", 26.080, 117.000],
  ["M9", 26.080, 121.000],
  ["M9", 26.080, 125.000],
  ["M9", 26.080, 129.000],
  ["M9", 26.080, 133.000],
  ["M9", 26.080, 167.000],
  ["M9", 26.080, 171.000],
  ["M9", 26.080, 175.000],
  ["M9", 26.080, 179.000],
  ["M9", 26.080, 183.000],
  ["M9", 76.080, 17.000],
  ["M9", 76.080, 21.000],
  ["M9", 76.080, 25.000],
  ["M9", 76.080, 29.000],
  ["M9", 76.080, 33.000],
  ["M9", 76.080, 67.000],
  ["M9", 76.080, 71.000],
  ["M9", 76.080, 75.000],
  ["M9", 76.080, 79.000],
  ["M9", 76.080, 83.000],
  ["M9", 76.080, 117.000],
  ["M9", 76.080, 121.000],
  ["M9", 76.080, 125.000],
  ["M9", 76.080, 129.000],
  ["M9", 76.080, 133.000],
  ["M9", 76.080, 167.000],
  ["M9", 76.080, 171.000],
  ["M9", 76.080, 175.000],
  ["M9", 76.080, 179.000],
  ["M9", 76.080, 183.000],
  ["M9", 126.080, 17.000],
  ["M9", 126.080, 21.000],
  ["M9", 126.080, 25.000],
  ["M9", 126.080, 29.000],
  ["M9", 126.080, 33.000],
  ["M9", 126.080, 67.000],
  ["M9", 126.080, 71.000],
  ["M9", 126.080, 75.000],
  ["M9", 126.080, 79.000],
  ["M9", 126.080, 83.000],
  ["M9", 126.080, 117.000],
  ["M9", 126.080, 121.000],
  ["M9", 126.080, 125.000],
  ["M9", 126.080, 129.000],
  ["M9", 126.080, 133.000],
  ["M9", 126.080, 167.000],
  ["M9", 126.080, 171.000],
  ["M9", 126.080, 175.000],
  ["M9", 126.080, 179.000],
  ["M9", 126.080, 183.000],
  ["M9", 176.080, 17.000],
  ["M9", 176.080, 21.000],
  ["M9", 176.080, 25.000],
  ["M9", 176.080, 29.000],
  ["M9", 176.080, 33.000],
  ["M9", 176.080, 67.000],
  ["M9", 176.080, 71.000],
  ["M9", 176.080, 75.000],
  ["M9", 176.080, 79.000],
  ["M9", 176.080, 83.000],
  ["M9", 176.080, 117.000],
  ["M9", 176.080, 121.000],
  ["M9", 176.080, 125.000],
  ["M9", 176.080, 129.000],
  ["M9", 176.080, 133.000],
  ["M9", 176.080, 167.000],
  ["M9", 176.080, 171.000],
  ["M9", 176.080, 175.000],
  ["M9", 176.080, 179.000],
  ["M9", 176.080, 183.000],
  ["M9", 226.080, 17.000],
  ["M9", 226.080, 21.000],
  ["M9", 226.080, 25.000],
  ["M9", 226.080, 29.000],
  ["M9", 226.080, 33.000],
  ["M9", 226.080, 67.000],
  ["M9", 226.080, 71.000],
  ["M9", 226.080, 75.000],
  ["M9", 226.080, 79.000],
  ["M9", 226.080, 83.000],
  ["M9", 226.080, 117.000],
  ["M9", 226.080, 121.000],
  ["M9", 226.080, 125.000],
  ["M9", 226.080, 129.000],
  ["M9", 226.080, 133.000],
  ["M9", 226.080, 167.000],
  ["M9", 226.080, 171.000],
  ["M9", 226.080, 175.000],
  ["M9", 226.080, 179.000],
  ["M9", 226.080, 183.000],
  ["M9", 276.080, 17.000],
  ["M9", 276.080, 21.000],
  ["M9", 276.080, 25.000],
  ["M9", 276.080, 29.000],
  ["M9", 276.080, 33.000],
  ["M9", 276.080, 67.000],
  ["M9", 276.080, 71.000],
  ["M9", 276.080, 75.000],
  ["M9", 276.080, 79.000],
  ["M9", 276.080, 83.000],
  ["M9", 276.080, 117.000],
  ["M9", 276.080, 121.000],
  ["M9", 276.080, 125.000],
  ["M9", 276.080, 129.000],
  ["M9", 276.080, 133.000],
  ["M9", 276.080, 167.000],
  ["M9", 276.080, 171.000],
  ["M9", 276.080, 175.000],
  ["M9", 276.080, 179.000],
  ["M9", 276.080, 183.000],
  ["M9", 326.080, 17.000],
  ["M9", 326.080, 21.000],
  ["M9", 326.080, 25.000],
  ["M9", 326.080, 29.000],
  ["M9", 326.080, 33.000],
  ["M9", 326.080, 67.000],
  ["M9", 326.080, 71.000],
  ["M9", 326.080, 75.000],
  ["M9", 326.080, 79.000],
  ["M9", 326.080, 83.000],
  ["M9", 326.080, 117.000],
  ["M9", 326.080, 121.000],
  ["M9", 326.080, 125.000],
  ["M9", 326.080, 129.000],
  ["M9", 326.080, 133.000],
  ["M9", 326.080, 167.000],
  ["M9", 326.080, 171.000],
  ["M9", 326.080, 175.000],
  ["M9", 326.080, 179.000],
  ["M9", 326.080, 183.000],
  ["M9", 376.080, 17.000],
  ["M9", 376.080, 21.000],
  ["M9", 376.080, 25.000],
  ["M9", 376.080, 29.000],
  ["M9", 376.080, 33.000],
  ["M9", 376.080, 67.000],
  ["M9", 376.080, 71.000],
  ["M9", 376.080, 75.000],
  ["M9", 376.080, 79.000],
  ["M9", 376.080, 83.000],
  ["M9", 376.080, 117.000],
  ["M9", 376.080, 121.000],
  ["M9", 376.080, 125.000],
  ["M9", 376.080, 129.000],
  ["M9", 376.080, 133.000],
  ["M9", 376.080, 167.000],
  ["M9", 376.080, 171.000],
  ["M9", 376.080, 175.000],
  ["M9", 376.080, 179.000],
  ["M9", 376.080, 183.000],
  ["M9", 426.080, 17.000],
  ["M9", 426.080, 21.000],
  ["M9", 426.080, 25.000],
  ["M9", 426.080, 29.000],
  ["M9", 426.080, 33.000],
  ["M9", 426.080, 67.000],
  ["M9", 426.080, 71.000],
  ["M9", 426.080, 75.000],
  ["M9", 426.080, 79.000],
  ["M9", 426.080, 83.000],
  ["M9", 426.080, 117.000],
  ["M9", 426.080, 121.000],
  ["M9", 426.080, 125.000],
  ["M9", 426.080, 129.000],
  ["M9", 426.080, 133.000],
  ["M9", 426.080, 167.000],
  ["M9", 426.080, 171.000],
  ["M9", 426.080, 175.000],
  ["M9", 426.080, 179.000],
  ["M9", 426.080, 183.000],
  ["M9", 476.080, 17.000],
  ["M9", 476.080, 21.000],
  ["M9", 476.080, 25.000],
  ["M9", 476.080, 29.000],
  ["M9", 476.080, 33.000],
  ["M9", 476.080, 67.000],
  ["M9", 476.080, 71.000],
  ["M9", 476.080, 75.000],
  ["M9", 476.080, 79.000],
  ["M9", 476.080, 83.000],
  ["M9", 476.080, 117.000],
  ["M9", 476.080, 121.000],
  ["M9", 476.080, 125.000],
  ["M9", 476.080, 129.000],
  ["M9", 476.080, 133.000],
  ["M9", 476.080, 167.000],
  ["M9", 476.080, 171.000],
  ["M9", 476.080, 175.000],
  ["M9", 476.080, 179.000],
  ["M9", 476.080, 183.000],
  ["M9", 526.080, 17.000],
  ["M9", 526.080, 21.000],
  ["M9", 526.080, 25.000],
  ["M9", 526.080, 29.000],
  ["M9", 526.080, 33.000],
  ["M9", 526.080, 67.000],
  ["M9", 526.080, 71.000],
  ["M9", 526.080, 75.000],
  ["M9", 526.080, 79.000],
  ["M9", 526.080, 83.000],
  ["M9", 526.080, 117.000],
  ["M9", 526.080, 121.000],
  ["M9", 526.080, 125.000],
  ["M9", 526.080, 129.000],
  ["M9", 526.080, 133.000],
  ["M9", 526.080, 167.000],
  ["M9", 526.080, 171.000],
  ["M9", 526.080, 175.000],
  ["M9", 526.080, 179.000],
  ["M9", 526.080, 183.000],
  ["M9", 576.080, 17.000],
  ["M9", 576.080, 21.000],
  ["M9", 576.080, 25.000],
  ["M9", 576.080, 29.000],
  ["M9", 576.080, 33.000],
  ["M9", 576.080, 67.000],
  ["M9", 576.080, 71.000],
  ["M9", 576.080, 75.000],
  ["M9", 576.080, 79.000],
  ["M9", 576.080, 83.000],
  ["M9", 576.080, 117.000],
  ["M9", 576.080, 121.000],
  ["M9", 576.080, 125.000],
  ["M9", 576.080, 129.000],
  ["M9", 576.080, 133.000],
  ["M9", 576.080, 167.000],
  ["M9", 576.080, 171.000],
  ["M9", 576.080, 175.000],
  ["M9", 576.080, 179.000],
  ["M9", 576.080, 183.000],
  ["M9", 626.080, 17.000],
  ["M9", 626.080, 21.000],
  ["M9", 626.080, 25.000],
  ["M9", 626.080, 29.000],
  ["M9", 626.080, 33.000],
  ["M9", 626.080, 67.000],
  ["M9", 626.080, 71.000],
  ["M9", 626.080, 75.000],
  ["M9", 626.080, 79.000],
  ["M9", 626.080, 83.000],
  ["M9", 626.080, 117.000],
  ["M9", 626.080, 121.000],
  ["M9", 626.080, 125.000],
  ["M9", 626.080, 129.000],
  ["M9", 626.080, 133.000],
  ["M9", 626.080, 167.000],
  ["M9", 626.080, 171.000],
  ["M9", 626.080, 175.000],
  ["M9", 626.080, 179.000],
  ["M9", 626.080, 183.000],
  ["M9", 676.080, 17.000],
  ["M9", 676.080, 21.000],
  ["M9", 676.080, 25.000],
  ["M9", 676.080, 29.000],
  ["M9", 676.080, 33.000],
  ["M9", 676.080, 67.000],
  ["M9", 676.080, 71.000],
  ["M9", 676.080, 75.000],
  ["M9", 676.080, 79.000],
  ["M9", 676.080, 83.000],
  ["M9", 676.080, 117.000],
  ["M9", 676.080, 121.000],
  ["M9", 676.080, 125.000],
  ["M9", 676.080, 129.000],
  ["M9", 676.080, 133.000],
  ["M9", 676.080, 167.000],
  ["M9", 676.080, 171.000],
  ["M9", 676.080, 175.000],
  ["M9", 676.080, 179.000],
  ["M9", 676.080, 183.000],
  ["M9", 726.080, 17.000],
  ["M9", 726.080, 21.000],
  ["M9", 726.080, 25.000],
  ["M9", 726.080, 29.000],
  ["M9", 726.080, 33.000],
  ["M9", 726.080, 67.000],
  ["M9", 726.080, 71.000],
  ["M9", 726.080, 75.000],
  ["M9", 726.080, 79.000],
  ["M9", 726.080, 83.000],
  ["M9", 726.080, 117.000],
  ["M9", 726.080, 121.000],
  ["M9", 726.080, 125.000],
  ["M9", 726.080, 129.000],
  ["M9", 726.080, 133.000],
  ["M9", 726.080, 167.000],
  ["M9", 726.080, 171.000],
  ["M9", 726.080, 175.000],
  ["M9", 726.080, 179.000],
  ["M9", 726.080, 183.000],
  ["M9", 776.080, 17.000],
  ["M9", 776.080, 21.000],
  ["M9", 776.080, 25.000],
  ["M9", 776.080, 29.000],
  ["M9", 776.080, 33.000],
  ["M9", 776.080, 67.000],
  ["M9", 776.080, 71.000],
  ["M9", 776.080, 75.000],
  ["M9", 776.080, 79.000],
  ["M9", 776.080, 83.000],
  ["M9", 776.080, 117.000],
  ["M9", 776.080, 121.000],
  ["M9", 776.080, 125.000],
  ["M9", 776.080, 129.000],
  ["M9", 776.080, 133.000],
  ["M9", 776.080, 167.000],
  ["M9", 776.080, 171.000],
  ["M9", 776.080, 175.000],
  ["M9", 776.080, 179.000],
  ["M9", 776.080, 183.000],
  ["M9", 826.080, 17.000],
  ["M9", 826.080, 21.000],
  ["M9", 826.080, 25.000],
  ["M9", 826.080, 29.000],
  ["M9", 826.080, 33.000],
  ["M9", 826.080, 67.000],
  ["M9", 826.080, 71.000],
  ["M9", 826.080, 75.000],
  ["M9", 826.080, 79.000],
  ["M9", 826.080, 83.000],
  ["M9", 826.080, 117.000],
  ["M9", 826.080, 121.000],
  ["M9", 826.080, 125.000],
  ["M9", 826.080, 129.000],
  ["M9", 826.080, 133.000],
  ["M9", 826.080, 167.000],
  ["M9", 826.080, 171.000],
  ["M9", 826.080, 175.000],
  ["M9", 826.080, 179.000],
  ["M9", 826.080, 183.000]
]
sources.VSS = [
  ["M9", 13.580, 42.000],
  ["M9", 13.580, 46.000],
  ["M9", 13.580, 50.000],
  ["M9", 13.580, 54.000],
  ["M9", 13.580, 58.000],
  ["M9", 13.580, 92.000],
  ["M9", 13.580, 96.000],
  ["M9", 13.580, 100.000],
  ["M9", 13.580, 104.000],
  ["M9", 13.580, 108.000],
  ["M9", 13.580, 142.000],
  ["M9", 13.580, 146.000],
  ["M9", 13.580, 150.000],
  ["M9", 13.580, 154.000],
  ["M9", 13.580, 158.000],
  ["M9", 13.580, 192.000],
  ["M9", 13.580, 196.000],
  ["M9", 13.580, 200.000],
  ["M9", 13.580, 204.000],
  ["M9", 13.580, 208.000],
  ["M9", 63.580, 42.000],
  ["M9", 63.580, 46.000],
  ["M9", 63.580, 50.000],
  ["M9", 63.580, 54.000],
  ["M9", 63.580, 58.000],
  ["M9", 63.580, 92.000],
  ["M9", 63.580, 96.000],
  ["M9", 63.580, 100.000],
  ["M9", 63.580, 104.000],
  ["M9", 63.580, 108.000],
  ["M9", 63.580, 142.000],
  ["M9", 63.580, 146.000],
  ["M9", 63.580, 150.000],
  ["M9", 63.580, 154.000],
  ["M9", 63.580, 158.000],
  ["M9", 63.580, 192.000],
  ["M9", 63.580, 196.000],
  ["M9", 63.580, 200.000],
  ["M9", 63.580, 204.000],
  ["M9", 63.580, 208.000],
  ["M9", 113.580, 42.000],
  ["M9", 113.580, 46.000],
  ["M9", 113.580, 50.000],
  ["M9", 113.580, 54.000],
  ["M9", 113.580, 58.000],
  ["M9", 113.580, 92.000],
  ["M9", 113.580, 96.000],
  ["M9", 113.580, 100.000],
  ["M9", 113.580, 104.000],
  ["M9", 113.580, 108.000],
  ["M9", 113.580, 142.000],
  ["M9", 113.580, 146.000],
  ["M9", 113.580, 150.000],
  ["M9", 113.580, 154.000],
  ["M9", 113.580, 158.000],
  ["M9", 113.580, 192.000],
  ["M9", 113.580, 196.000],
  ["M9", 113.580, 200.000],
  ["M9", 113.580, 204.000],
  ["M9", 113.580, 208.000],
  ["M9", 163.580, 42.000],
  ["M9", 163.580, 46.000],
  ["M9", 163.580, 50.000],
  ["M9", 163.580, 54.000],
  ["M9", 163.580, 58.000],
  ["M9", 163.580, 92.000],
  ["M9", 163.580, 96.000],
  ["M9", 163.580, 100.000],
  ["M9", 163.580, 104.000],
  ["M9", 163.580, 108.000],
  ["M9", 163.580, 142.000],
  ["M9", 163.580, 146.000],
  ["M9", 163.580, 150.000],
  ["M9", 163.580, 154.000],
  ["M9", 163.580, 158.000],
  ["M9", 163.580, 192.000],
  ["M9", 163.580, 196.000],
  ["M9", 163.580, 200.000],
  ["M9", 163.580, 204.000],
  ["M9", 163.580, 208.000],
  ["M9", 213.580, 42.000],
  ["M9", 213.580, 46.000],
  ["M9", 213.580, 50.000],
  ["M9", 213.580, 54.000],
  ["M9", 213.580, 58.000],
  ["M9", 213.580, 92.000],
  ["M9", 213.580, 96.000],
  ["M9", 213.580, 100.000],
  ["M9", 213.580, 104.000],
  ["M9", 213.580, 108.000],
  ["M9", 213.580, 142.000],
  ["M9", 213.580, 146.000],
  ["M9", 213.580, 150.000],
  ["M9", 213.580, 154.000],
  ["M9", 213.580, 158.000],
  ["M9", 213.580, 192.000],
  ["M9", 213.580, 196.000],
  ["M9", 213.580, 200.000],
  ["M9", 213.580, 204.000],
  ["M9", 213.580, 208.000],
  ["M9", 263.580, 42.000],
  ["M9", 263.580, 46.000],
  ["M9", 263.580, 50.000],
  ["M9", 263.580, 54.000],
  ["M9", 263.580, 58.000],
  ["M9", 263.580, 92.000],
  ["M9", 263.580, 96.000],
  ["M9", 263.580, 100.000],
  ["M9", 263.580, 104.000],
  ["M9", 263.580, 108.000],
  ["M9", 263.580, 142.000],
  ["M9", 263.580, 146.000],
  ["M9", 263.580, 150.000],
  ["M9", 263.580, 154.000],
  ["M9", 263.580, 158.000],
  ["M9", 263.580, 192.000],
  ["M9", 263.580, 196.000],
  ["M9", 263.580, 200.000],
  ["M9", 263.580, 204.000],
  ["M9", 263.580, 208.000],
  ["M9", 313.580, 42.000],
  ["M9", 313.580, 46.000],
  ["M9", 313.580, 50.000],
  ["M9", 313.580, 54.000],
  ["M9", 313.580, 58.000],
  ["M9", 313.580, 92.000],
  ["M9", 313.580, 96.000],
  ["M9", 313.580, 100.000],
  ["M9", 313.580, 104.000],
  ["M9", 313.580, 108.000],
  ["M9", 313.580, 142.000],
  ["M9", 313.580, 146.000],
  ["M9", 313.580, 150.000],
  ["M9", 313.580, 154.000],
  ["M9", 313.580, 158.000],
  ["M9", 313.580, 192.000],
  ["M9", 313.580, 196.000],
  ["M9", 313.580, 200.000],
  ["M9", 313.580, 204.000],
  ["M9", 313.580, 208.000],
  ["M9", 363.580, 42.000],
  ["M9", 363.580, 46.000],
  ["M9", 363.580, 50.000],
  ["M9", 363.580, 54.000],
  ["M9", 363.580, 58.000],
  ["M9", 363.580, 92.000],
  ["M9", 363.580, 96.000],
  ["M9", 363.580, 100.000],
  ["M9", 363.580, 104.000],
  ["M9", 363.580, 108.000],
  ["M9", 363.580, 142.000],
  ["M9", 363.580, 146.000],
  ["M9", 363.580, 150.000],
  ["M9", 363.580, 154.000],
  ["M9", 363.580, 158.000],
  ["M9", 363.580, 192.000],
  ["M9", 363.580, 196.000],
  ["M9", 363.580, 200.000],
  ["M9", 363.580, 204.000],
  ["M9", 363.580, 208.000],
  ["M9", 413.580, 42.000],
  ["M9", 413.580, 46.000],
  ["M9", 413.580, 50.000],
  ["M9", 413.580, 54.000],
  ["M9", 413.580, 58.000],
  ["M9", 413.580, 92.000],
  ["M9", 413.580, 96.000],
  ["M9", 413.580, 100.000],
  ["M9", 413.580, 104.000],
  ["M9", 413.580, 108.000],
  ["M9", 413.580, 142.000],
  ["M9", 413.580, 146.000],
  ["M9", 413.580, 150.000],
  ["M9", 413.580, 154.000],
  ["M9", 413.580, 158.000],
  ["M9", 413.580, 192.000],
  ["M9", 413.580, 196.000],
  ["M9", 413.580, 200.000],
  ["M9", 413.580, 204.000],
  ["M9", 413.580, 208.000],
  ["M9", 463.580, 42.000],
  ["M9", 463.580, 46.000],
  ["M9", 463.580, 50.000],
  ["M9", 463.580, 54.000],
  ["M9", 463.580, 58.000],
  ["M9", 463.580, 92.000],
  ["M9", 463.580, 96.000],
  ["M9", 463.580, 100.000],
  ["M9", 463.580, 104.000],
  ["M9", 463.580, 108.000],
  ["M9", 463.580, 142.000],
  ["M9", 463.580, 146.000],
  ["M9", 463.580, 150.000],
  ["M9", 463.580, 154.000],
  ["M9", 463.580, 158.000],
  ["M9", 463.580, 192.000],
  ["M9", 463.580, 196.000],
  ["M9", 463.580, 200.000],
  ["M9", 463.580, 204.000],
  ["M9", 463.580, 208.000],
  ["M9", 513.580, 42.000],
  ["M9", 513.580, 46.000],
  ["M9", 513.580, 50.000],
  ["M9", 513.580, 54.000],
  ["M9", 513.580, 58.000],
  ["M9", 513.580, 92.000],
  ["M9", 513.580, 96.000],
  ["M9", 513.580, 100.000],
  ["M9", 513.580, 104.000],
  ["M9", 513.580, 108.000],
  ["M9", 513.580, 142.000],
  ["M9", 513.580, 146.000],
  ["M9", 513.580, 150.000],
  ["M9", 513.580, 154.000],
  ["M9", 513.580, 158.000],
  ["M9", 513.580, 192.000],
  ["M9", 513.580, 196.000],
  ["M9", 513.580, 200.000],
  ["M9", 513.580, 204.000],
  ["M9", 513.580, 208.000],
  ["M9", 563.580, 42.000],
  ["M9", 563.580, 46.000],
  ["M9", 563.580, 50.000],
  ["M9", 563.580, 54.000],
  ["M9", 563.580, 58.000],
  ["M9", 563.580, 92.000],
  ["M9", 563.580, 96.000],
  ["M9", 563.580, 100.000],
  ["M9", 563.580, 104.000],
  ["M9", 563.580, 108.000],
  ["M9", 563.580, 142.000],
  ["M9", 563.580, 146.000],
  ["M9", 563.580, 150.000],
  ["M9", 563.580, 154.000],
  ["M9", 563.580, 158.000],
  ["M9", 563.580, 192.000],
  ["M9", 563.580, 196.000],
  ["M9", 563.580, 200.000],
  ["M9", 563.580, 204.000],
  ["M9", 563.580, 208.000],
  ["M9", 613.580, 42.000],
  ["M9", 613.580, 46.000],
  ["M9", 613.580, 50.000],
  ["M9", 613.580, 54.000],
  ["M9", 613.580, 58.000],
  ["M9", 613.580, 92.000],
  ["M9", 613.580, 96.000],
  ["M9", 613.580, 100.000],
  ["M9", 613.580, 104.000],
  ["M9", 613.580, 108.000],
  ["M9", 613.580, 142.000],
  ["M9", 613.580, 146.000],
  ["M9", 613.580, 150.000],
  ["M9", 613.580, 154.000],
  ["M9", 613.580, 158.000],
  ["M9", 613.580, 192.000],
  ["M9", 613.580, 196.000],
  ["M9", 613.580, 200.000],
  ["M9", 613.580, 204.000],
  ["M9", 613.580, 208.000],
  ["M9", 663.580, 42.000],
  ["M9", 663.580, 46.000],
  ["M9", 663.580, 50.000],
  ["M9", 663.580, 54.000],
  ["M9", 663.580, 58.000],
  ["M9", 663.580, 92.000],
  ["M9", 663.580, 96.000],
  ["M9", 663.580, 100.000],
  ["M9", 663.580, 104.000],
  ["M9", 663.580, 108.000],
  ["M9", 663.580, 142.000],
  ["M9", 663.580, 146.000],
  ["M9", 663.580, 150.000],
  ["M9", 663.580, 154.000],
  ["M9", 663.580, 158.000],
  ["M9", 663.580, 192.000],
  ["M9", 663.580, 196.000],
  ["M9", 663.580, 200.000],
  ["M9", 663.580, 204.000],
  ["M9", 663.580, 208.000],
  ["M9", 713.580, 42.000],
  ["M9", 713.580, 46.000],
  ["M9", 713.580, 50.000],
  ["M9", 713.580, 54.000],
  ["M9", 713.580, 58.000],
  ["M9", 713.580, 92.000],
  ["M9", 713.580, 96.000],
  ["M9", 713.580, 100.000],
  ["M9", 713.580, 104.000],
  ["M9", 713.580, 108.000],
  ["M9", 713.580, 142.000],
  ["M9", 713.580, 146.000],
  ["M9", 713.580, 150.000],
  ["M9", 713.580, 154.000],
  ["M9", 713.580, 158.000],
  ["M9", 713.580, 192.000],
  ["M9", 713.580, 196.000],
  ["M9", 713.580, 200.000],
  ["M9", 713.580, 204.000],
  ["M9", 713.580, 208.000],
  ["M9", 763.580, 42.000],
  ["M9", 763.580, 46.000],
  ["M9", 763.580, 50.000],
  ["M9", 763.580, 54.000],
  ["M9", 763.580, 58.000],
  ["M9", 763.580, 92.000],
  ["M9", 763.580, 96.000],
  ["M9", 763.580, 100.000],
  ["M9", 763.580, 104.000],
  ["M9", 763.580, 108.000],
  ["M9", 763.580, 142.000],
  ["M9", 763.580, 146.000],
  ["M9", 763.580, 150.000],
  ["M9", 763.580, 154.000],
  ["M9", 763.580, 158.000],
  ["M9", 763.580, 192.000],
  ["M9", 763.580, 196.000],
  ["M9", 763.580, 200.000],
  ["M9", 763.580, 204.000],
  ["M9", 763.580, 208.000],
  ["M9", 813.580, 42.000],
  ["M9", 813.580, 46.000],
  ["M9", 813.580, 50.000],
  ["M9", 813.580, 54.000],
  ["M9", 813.580, 58.000],
  ["M9", 813.580, 92.000],
  ["M9", 813.580, 96.000],
  ["M9", 813.580, 100.000],
  ["M9", 813.580, 104.000],
  ["M9", 813.580, 108.000],
  ["M9", 813.580, 142.000],
  ["M9", 813.580, 146.000],
  ["M9", 813.580, 150.000],
  ["M9", 813.580, 154.000],
  ["M9", 813.580, 158.000],
  ["M9", 813.580, 192.000],
  ["M9", 813.580, 196.000],
  ["M9", 813.580, 200.000],
  ["M9", 813.580, 204.000],
  ["M9", 813.580, 208.000],
  ["M9", 863.580, 42.000],
  ["M9", 863.580, 46.000],
  ["M9", 863.580, 50.000],
  ["M9", 863.580, 54.000],
  ["M9", 863.580, 58.000],
  ["M9", 863.580, 92.000],
  ["M9", 863.580, 96.000],
  ["M9", 863.580, 100.000],
  ["M9", 863.580, 104.000],
  ["M9", 863.580, 108.000],
  ["M9", 863.580, 142.000],
  ["M9", 863.580, 146.000],
  ["M9", 863.580, 150.000],
  ["M9", 863.580, 154.000],
  ["M9", 863.580, 158.000],
  ["M9", 863.580, 192.000],
  ["M9", 863.580, 196.000],
  ["M9", 863.580, 200.000],
  ["M9", 863.580, 204.000],
  ["M9", 863.580, 208.000]
]
