# written by scripts/bump_sources.py; do not edit
[power]
sources.VDD = [["M9", 21.6, 14.0], ["M9", 21.6, 20.0], ["M9", 21.6, 26.0], ["M9", 21.6, 58.0], ["M9", 21.6, 64.0], ["M9", 21.6, 70.0], ["M9", 21.6, 102.0], ["M9", 21.6, 108.0], ["M9", 21.6, 114.0], ["M9", 64.8, 14.0], ["M9", 64.8, 20.0], ["M9", 64.8, 26.0], ["M9", 64.8, 58.0], ["M9", 64.8, 64.0], ["M9", 64.8, 70.0], ["M9", 64.8, 102.0], ["M9", 64.8, 108.0], ["M9", 64.8, 114.0], ["M9", 108.0, 14.0], ["M9", 108.0, 20.0], ["M9", 108.0, 26.0], ["M9", 108.0, 58.0], ["M9", 108.0, 64.0], ["M9", 108.0, 70.0], ["M9", 108.0, 102.0], ["M9", 108.0, 108.0], ["M9", 108.0, 114.0], ["M9", 151.2, 14.0], ["M9", 151.2, 20.0], ["M9", 151.2, 26.0], ["M9", 151.2, 58.0], ["M9", 151.2, 64.0], ["M9", 151.2, 70.0], ["M9", 151.2, 102.0], ["M9", 151.2, 108.0], ["M9", 151.2, 114.0], ["M9", 194.4, 14.0], ["M9", 194.4, 20.0], ["M9", 194.4, 26.0], ["M9", 194.4, 58.0], ["M9", 194.4, 64.0], ["M9", 194.4, 70.0], ["M9", 194.4, 102.0], ["M9", 194.4, 108.0], ["M9", 194.4, 114.0], ["M9", 237.6, 14.0], ["M9", 237.6, 20.0], ["M9", 237.6, 26.0], ["M9", 237.6, 58.0], ["M9", 237.6, 64.0], ["M9", 237.6, 70.0], ["M9", 237.6, 102.0], ["M9", 237.6, 108.0], ["M9", 237.6, 114.0], ["M9", 280.8, 14.0], ["M9", 280.8, 20.0], ["M9", 280.8, 26.0], ["M9", 280.8, 58.0], ["M9", 280.8, 64.0], ["M9", 280.8, 70.0], ["M9", 280.8, 102.0], ["M9", 280.8, 108.0], ["M9", 280.8, 114.0], ["M9", 324.0, 14.0], ["M9", 324.0, 20.0], ["M9", 324.0, 26.0], ["M9", 324.0, 58.0], ["M9", 324.0, 64.0], ["M9", 324.0, 70.0], ["M9", 324.0, 102.0], ["M9", 324.0, 108.0], ["M9", 324.0, 114.0], ["M9", 367.2, 14.0], ["M9", 367.2, 20.0], ["M9", 367.2, 26.0], ["M9", 367.2, 58.0], ["M9", 367.2, 64.0], ["M9", 367.2, 70.0], ["M9", 367.2, 102.0], ["M9", 367.2, 108.0], ["M9", 367.2, 114.0], ["M9", 410.4, 14.0], ["M9", 410.4, 20.0], ["M9", 410.4, 26.0], ["M9", 410.4, 58.0], ["M9", 410.4, 64.0], ["M9", 410.4, 70.0], ["M9", 410.4, 102.0], ["M9", 410.4, 108.0], ["M9", 410.4, 114.0], ["M9", 453.6, 14.0], ["M9", 453.6, 20.0], ["M9", 453.6, 26.0], ["M9", 453.6, 58.0], ["M9", 453.6, 64.0], ["M9", 453.6, 70.0], ["M9", 453.6, 102.0], ["M9", 453.6, 108.0], ["M9", 453.6, 114.0]]
sources.VSS = [["M9", 32.4, 14.0], ["M9", 32.4, 20.0], ["M9", 32.4, 26.0], ["M9", 32.4, 58.0], ["M9", 32.4, 64.0], ["M9", 32.4, 70.0], ["M9", 32.4, 102.0], ["M9", 32.4, 108.0], ["M9", 32.4, 114.0], ["M9", 75.6, 14.0], ["M9", 75.6, 20.0], ["M9", 75.6, 26.0], ["M9", 75.6, 58.0], ["M9", 75.6, 64.0], ["M9", 75.6, 70.0], ["M9", 75.6, 102.0], ["M9", 75.6, 108.0], ["M9", 75.6, 114.0], ["M9", 118.8, 14.0], ["M9", 118.8, 20.0], ["M9", 118.8, 26.0], ["M9", 118.8, 58.0], ["M9", 118.8, 64.0], ["M9", 118.8, 70.0], ["M9", 118.8, 102.0], ["M9", 118.8, 108.0], ["M9", 118.8, 114.0], ["M9", 162.0, 14.0], ["M9", 162.0, 20.0], ["M9", 162.0, 26.0], ["M9", 162.0, 58.0], ["M9", 162.0, 64.0], ["M9", 162.0, 70.0], ["M9", 162.0, 102.0], ["M9", 162.0, 108.0], ["M9", 162.0, 114.0], ["M9", 205.2, 14.0], ["M9", 205.2, 20.0], ["M9", 205.2, 26.0], ["M9", 205.2, 58.0], ["M9", 205.2, 64.0], ["M9", 205.2, 70.0], ["M9", 205.2, 102.0], ["M9", 205.2, 108.0], ["M9", 205.2, 114.0], ["M9", 248.4, 14.0], ["M9", 248.4, 20.0], ["M9", 248.4, 26.0], ["M9", 248.4, 58.0], ["M9", 248.4, 64.0], ["M9", 248.4, 70.0], ["M9", 248.4, 102.0], ["M9", 248.4, 108.0], ["M9", 248.4, 114.0], ["M9", 291.6, 14.0], ["M9", 291.6, 20.0], ["M9", 291.6, 26.0], ["M9", 291.6, 58.0], ["M9", 291.6, 64.0], ["M9", 291.6, 70.0], ["M9", 291.6, 102.0], ["M9", 291.6, 108.0], ["M9", 291.6, 114.0], ["M9", 334.8, 14.0], ["M9", 334.8, 20.0], ["M9", 334.8, 26.0], ["M9", 334.8, 58.0], ["M9", 334.8, 64.0], ["M9", 334.8, 70.0], ["M9", 334.8, 102.0], ["M9", 334.8, 108.0], ["M9", 334.8, 114.0], ["M9", 378.0, 14.0], ["M9", 378.0, 20.0], ["M9", 378.0, 26.0], ["M9", 378.0, 58.0], ["M9", 378.0, 64.0], ["M9", 378.0, 70.0], ["M9", 378.0, 102.0], ["M9", 378.0, 108.0], ["M9", 378.0, 114.0], ["M9", 421.2, 14.0], ["M9", 421.2, 20.0], ["M9", 421.2, 26.0], ["M9", 421.2, 58.0], ["M9", 421.2, 64.0], ["M9", 421.2, 70.0], ["M9", 421.2, 102.0], ["M9", 421.2, 108.0], ["M9", 421.2, 114.0]]
macro_mw.fakeregfile_32x46 = 1.5
macro_mw.fakeregfile_128x64 = 3.0
