# written by scripts/bump_sources.py; do not edit
[power]
sources.VDD = [["M9", 16.2, 14.0], ["M9", 16.2, 20.0], ["M9", 16.2, 26.0], ["M9", 16.2, 58.0], ["M9", 16.2, 64.0], ["M9", 16.2, 70.0], ["M9", 16.2, 102.0], ["M9", 16.2, 108.0], ["M9", 16.2, 114.0], ["M9", 21.6, 14.0], ["M9", 21.6, 20.0], ["M9", 21.6, 26.0], ["M9", 21.6, 58.0], ["M9", 21.6, 64.0], ["M9", 21.6, 70.0], ["M9", 21.6, 102.0], ["M9", 21.6, 108.0], ["M9", 21.6, 114.0], ["M9", 27.0, 14.0], ["M9", 27.0, 20.0], ["M9", 27.0, 26.0], ["M9", 27.0, 58.0], ["M9", 27.0, 64.0], ["M9", 27.0, 70.0], ["M9", 27.0, 102.0], ["M9", 27.0, 108.0], ["M9", 27.0, 114.0], ["M9", 59.4, 14.0], ["M9", 59.4, 20.0], ["M9", 59.4, 26.0], ["M9", 59.4, 58.0], ["M9", 59.4, 64.0], ["M9", 59.4, 70.0], ["M9", 59.4, 102.0], ["M9", 59.4, 108.0], ["M9", 59.4, 114.0], ["M9", 64.8, 14.0], ["M9", 64.8, 20.0], ["M9", 64.8, 26.0], ["M9", 64.8, 58.0], ["M9", 64.8, 64.0], ["M9", 64.8, 70.0], ["M9", 64.8, 102.0], ["M9", 64.8, 108.0], ["M9", 64.8, 114.0], ["M9", 70.2, 14.0], ["M9", 70.2, 20.0], ["M9", 70.2, 26.0], ["M9", 70.2, 58.0], ["M9", 70.2, 64.0], ["M9", 70.2, 70.0], ["M9", 70.2, 102.0], ["M9", 70.2, 108.0], ["M9", 70.2, 114.0], ["M9", 102.6, 14.0], ["M9", 102.6, 20.0], ["M9", 102.6, 26.0], ["M9", 102.6, 58.0], ["M9", 102.6, 64.0], ["M9", 102.6, 70.0], ["M9", 102.6, 102.0], ["M9", 102.6, 108.0], ["M9", 102.6, 114.0], ["M9", 108.0, 14.0], ["M9", 108.0, 20.0], ["M9", 108.0, 26.0], ["M9", 108.0, 58.0], ["M9", 108.0, 64.0], ["M9", 108.0, 70.0], ["M9", 108.0, 102.0], ["M9", 108.0, 108.0], ["M9", 108.0, 114.0], ["M9", 113.4, 14.0], ["M9", 113.4, 20.0], ["M9", 113.4, 26.0], ["M9", 113.4, 58.0], ["M9", 113.4, 64.0], ["M9", 113.4, 70.0], ["M9", 113.4, 102.0], ["M9", 113.4, 108.0], ["M9", 113.4, 114.0], ["M9", 145.8, 14.0], ["M9", 145.8, 20.0], ["M9", 145.8, 26.0], ["M9", 145.8, 58.0], ["M9", 145.8, 64.0], ["M9", 145.8, 70.0], ["M9", 145.8, 102.0], ["M9", 145.8, 108.0], ["M9", 145.8, 114.0], ["M9", 151.2, 14.0], ["M9", 151.2, 20.0], ["M9", 151.2, 26.0], ["M9", 151.2, 58.0], ["M9", 151.2, 64.0], ["M9", 151.2, 70.0], ["M9", 151.2, 102.0], ["M9", 151.2, 108.0], ["M9", 151.2, 114.0], ["M9", 156.6, 14.0], ["M9", 156.6, 20.0], ["M9", 156.6, 26.0], ["M9", 156.6, 58.0], ["M9", 156.6, 64.0], ["M9", 156.6, 70.0], ["M9", 156.6, 102.0], ["M9", 156.6, 108.0], ["M9", 156.6, 114.0], ["M9", 189.0, 14.0], ["M9", 189.0, 20.0], ["M9", 189.0, 26.0], ["M9", 189.0, 58.0], ["M9", 189.0, 64.0], ["M9", 189.0, 70.0], ["M9", 189.0, 102.0], ["M9", 189.0, 108.0], ["M9", 189.0, 114.0], ["M9", 194.4, 14.0], ["M9", 194.4, 20.0], ["M9", 194.4, 26.0], ["M9", 194.4, 58.0], ["M9", 194.4, 64.0], ["M9", 194.4, 70.0], ["M9", 194.4, 102.0], ["M9", 194.4, 108.0], ["M9", 194.4, 114.0], ["M9", 199.8, 14.0], ["M9", 199.8, 20.0], ["M9", 199.8, 26.0], ["M9", 199.8, 58.0], ["M9", 199.8, 64.0], ["M9", 199.8, 70.0], ["M9", 199.8, 102.0], ["M9", 199.8, 108.0], ["M9", 199.8, 114.0], ["M9", 232.2, 14.0], ["M9", 232.2, 20.0], ["M9", 232.2, 26.0], ["M9", 232.2, 58.0], ["M9", 232.2, 64.0], ["M9", 232.2, 70.0], ["M9", 232.2, 102.0], ["M9", 232.2, 108.0], ["M9", 232.2, 114.0], ["M9", 237.6, 14.0], ["M9", 237.6, 20.0], ["M9", 237.6, 26.0], ["M9", 237.6, 58.0], ["M9", 237.6, 64.0], ["M9", 237.6, 70.0], ["M9", 237.6, 102.0], ["M9", 237.6, 108.0], ["M9", 237.6, 114.0], ["M9", 243.0, 14.0], ["M9", 243.0, 20.0], ["M9", 243.0, 26.0], ["M9", 243.0, 58.0], ["M9", 243.0, 64.0], ["M9", 243.0, 70.0], ["M9", 243.0, 102.0], ["M9", 243.0, 108.0], ["M9", 243.0, 114.0], ["M9", 275.4, 14.0], ["M9", 275.4, 20.0], ["M9", 275.4, 26.0], ["M9", 275.4, 58.0], ["M9", 275.4, 64.0], ["M9", 275.4, 70.0], ["M9", 275.4, 102.0], ["M9", 275.4, 108.0], ["M9", 275.4, 114.0], ["M9", 280.8, 14.0], ["M9", 280.8, 20.0], ["M9", 280.8, 26.0], ["M9", 280.8, 58.0], ["M9", 280.8, 64.0], ["M9", 280.8, 70.0], ["M9", 280.8, 102.0], ["M9", 280.8, 108.0], ["M9", 280.8, 114.0], ["M9", 286.2, 14.0], ["M9", 286.2, 20.0], ["M9", 286.2, 26.0], ["M9", 286.2, 58.0], ["M9", 286.2, 64.0], ["M9", 286.2, 70.0], ["M9", 286.2, 102.0], ["M9", 286.2, 108.0], ["M9", 286.2, 114.0], ["M9", 318.6, 14.0], ["M9", 318.6, 20.0], ["M9", 318.6, 26.0], ["M9", 318.6, 58.0], ["M9", 318.6, 64.0], ["M9", 318.6, 70.0], ["M9", 318.6, 102.0], ["M9", 318.6, 108.0], ["M9", 318.6, 114.0], ["M9", 324.0, 14.0], ["M9", 324.0, 20.0], ["M9", 324.0, 26.0], ["M9", 324.0, 58.0], ["M9", 324.0, 64.0], ["M9", 324.0, 70.0], ["M9", 324.0, 102.0], ["M9", 324.0, 108.0], ["M9", 324.0, 114.0], ["M9", 329.4, 14.0], ["M9", 329.4, 20.0], ["M9", 329.4, 26.0], ["M9", 329.4, 58.0], ["M9", 329.4, 64.0], ["M9", 329.4, 70.0], ["M9", 329.4, 102.0], ["M9", 329.4, 108.0], ["M9", 329.4, 114.0], ["M9", 361.8, 14.0], ["M9", 361.8, 20.0], ["M9", 361.8, 26.0], ["M9", 361.8, 58.0], ["M9", 361.8, 64.0], ["M9", 361.8, 70.0], ["M9", 361.8, 102.0], ["M9", 361.8, 108.0], ["M9", 361.8, 114.0], ["M9", 367.2, 14.0], ["M9", 367.2, 20.0], ["M9", 367.2, 26.0], ["M9", 367.2, 58.0], ["M9", 367.2, 64.0], ["M9", 367.2, 70.0], ["M9", 367.2, 102.0], ["M9", 367.2, 108.0], ["M9", 367.2, 114.0], ["M9", 372.6, 14.0], ["M9", 372.6, 20.0], ["M9", 372.6, 26.0], ["M9", 372.6, 58.0], ["M9", 372.6, 64.0], ["M9", 372.6, 70.0], ["M9", 372.6, 102.0], ["M9", 372.6, 108.0], ["M9", 372.6, 114.0], ["M9", 405.0, 14.0], ["M9", 405.0, 20.0], ["M9", 405.0, 26.0], ["M9", 405.0, 58.0], ["M9", 405.0, 64.0], ["M9", 405.0, 70.0], ["M9", 405.0, 102.0], ["M9", 405.0, 108.0], ["M9", 405.0, 114.0], ["M9", 410.4, 14.0], ["M9", 410.4, 20.0], ["M9", 410.4, 26.0], ["M9", 410.4, 58.0], ["M9", 410.4, 64.0], ["M9", 410.4, 70.0], ["M9", 410.4, 102.0], ["M9", 410.4, 108.0], ["M9", 410.4, 114.0], ["M9", 415.8, 14.0], ["M9", 415.8, 20.0], ["M9", 415.8, 26.0], ["M9", 415.8, 58.0], ["M9", 415.8, 64.0], ["M9", 415.8, 70.0], ["M9", 415.8, 102.0], ["M9", 415.8, 108.0], ["M9", 415.8, 114.0], ["M9", 448.2, 14.0], ["M9", 448.2, 20.0], ["M9", 448.2, 26.0], ["M9", 448.2, 58.0], ["M9", 448.2, 64.0], ["M9", 448.2, 70.0], ["M9", 448.2, 102.0], ["M9", 448.2, 108.0], ["M9", 448.2, 114.0], ["M9", 453.6, 14.0], ["M9", 453.6, 20.0], ["M9", 453.6, 26.0], ["M9", 453.6, 58.0], ["M9", 453.6, 64.0], ["M9", 453.6, 70.0], ["M9", 453.6, 102.0], ["M9", 453.6, 108.0], ["M9", 453.6, 114.0], ["M9", 459.0, 14.0], ["M9", 459.0, 20.0], ["M9", 459.0, 26.0], ["M9", 459.0, 58.0], ["M9", 459.0, 64.0], ["M9", 459.0, 70.0], ["M9", 459.0, 102.0], ["M9", 459.0, 108.0], ["M9", 459.0, 114.0]]
sources.VSS = [["M9", 29.7, 14.0], ["M9", 29.7, 20.0], ["M9", 29.7, 26.0], ["M9", 29.7, 58.0], ["M9", 29.7, 64.0], ["M9", 29.7, 70.0], ["M9", 29.7, 102.0], ["M9", 29.7, 108.0], ["M9", 29.7, 114.0], ["M9", 35.1, 14.0], ["M9", 35.1, 20.0], ["M9", 35.1, 26.0], ["M9", 35.1, 58.0], ["M9", 35.1, 64.0], ["M9", 35.1, 70.0], ["M9", 35.1, 102.0], ["M9", 35.1, 108.0], ["M9", 35.1, 114.0], ["M9", 72.9, 14.0], ["M9", 72.9, 20.0], ["M9", 72.9, 26.0], ["M9", 72.9, 58.0], ["M9", 72.9, 64.0], ["M9", 72.9, 70.0], ["M9", 72.9, 102.0], ["M9", 72.9, 108.0], ["M9", 72.9, 114.0], ["M9", 78.3, 14.0], ["M9", 78.3, 20.0], ["M9", 78.3, 26.0], ["M9", 78.3, 58.0], ["M9", 78.3, 64.0], ["M9", 78.3, 70.0], ["M9", 78.3, 102.0], ["M9", 78.3, 108.0], ["M9", 78.3, 114.0], ["M9", 116.1, 14.0], ["M9", 116.1, 20.0], ["M9", 116.1, 26.0], ["M9", 116.1, 58.0], ["M9", 116.1, 64.0], ["M9", 116.1, 70.0], ["M9", 116.1, 102.0], ["M9", 116.1, 108.0], ["M9", 116.1, 114.0], ["M9", 121.5, 14.0], ["M9", 121.5, 20.0], ["M9", 121.5, 26.0], ["M9", 121.5, 58.0], ["M9", 121.5, 64.0], ["M9", 121.5, 70.0], ["M9", 121.5, 102.0], ["M9", 121.5, 108.0], ["M9", 121.5, 114.0], ["M9", 159.3, 14.0], ["M9", 159.3, 20.0], ["M9", 159.3, 26.0], ["M9", 159.3, 58.0], ["M9", 159.3, 64.0], ["M9", 159.3, 70.0], ["M9", 159.3, 102.0], ["M9", 159.3, 108.0], ["M9", 159.3, 114.0], ["M9", 164.7, 14.0], ["M9", 164.7, 20.0], ["M9", 164.7, 26.0], ["M9", 164.7, 58.0], ["M9", 164.7, 64.0], ["M9", 164.7, 70.0], ["M9", 164.7, 102.0], ["M9", 164.7, 108.0], ["M9", 164.7, 114.0], ["M9", 202.5, 14.0], ["M9", 202.5, 20.0], ["M9", 202.5, 26.0], ["M9", 202.5, 58.0], ["M9", 202.5, 64.0], ["M9", 202.5, 70.0], ["M9", 202.5, 102.0], ["M9", 202.5, 108.0], ["M9", 202.5, 114.0], ["M9", 207.9, 14.0], ["M9", 207.9, 20.0], ["M9", 207.9, 26.0], ["M9", 207.9, 58.0], ["M9", 207.9, 64.0], ["M9", 207.9, 70.0], ["M9", 207.9, 102.0], ["M9", 207.9, 108.0], ["M9", 207.9, 114.0], ["M9", 245.7, 14.0], ["M9", 245.7, 20.0], ["M9", 245.7, 26.0], ["M9", 245.7, 58.0], ["M9", 245.7, 64.0], ["M9", 245.7, 70.0], ["M9", 245.7, 102.0], ["M9", 245.7, 108.0], ["M9", 245.7, 114.0], ["M9", 251.1, 14.0], ["M9", 251.1, 20.0], ["M9", 251.1, 26.0], ["M9", 251.1, 58.0], ["M9", 251.1, 64.0], ["M9", 251.1, 70.0], ["M9", 251.1, 102.0], ["M9", 251.1, 108.0], ["M9", 251.1, 114.0], ["M9", 288.9, 14.0], ["M9", 288.9, 20.0], ["M9", 288.9, 26.0], ["M9", 288.9, 58.0], ["M9", 288.9, 64.0], ["M9", 288.9, 70.0], ["M9", 288.9, 102.0], ["M9", 288.9, 108.0], ["M9", 288.9, 114.0], ["M9", 294.3, 14.0], ["M9", 294.3, 20.0], ["M9", 294.3, 26.0], ["M9", 294.3, 58.0], ["M9", 294.3, 64.0], ["M9", 294.3, 70.0], ["M9", 294.3, 102.0], ["M9", 294.3, 108.0], ["M9", 294.3, 114.0], ["M9", 332.1, 14.0], ["M9", 332.1, 20.0], ["M9", 332.1, 26.0], ["M9", 332.1, 58.0], ["M9", 332.1, 64.0], ["M9", 332.1, 70.0], ["M9", 332.1, 102.0], ["M9", 332.1, 108.0], ["M9", 332.1, 114.0], ["M9", 337.5, 14.0], ["M9", 337.5, 20.0], ["M9", 337.5, 26.0], ["M9", 337.5, 58.0], ["M9", 337.5, 64.0], ["M9", 337.5, 70.0], ["M9", 337.5, 102.0], ["M9", 337.5, 108.0], ["M9", 337.5, 114.0], ["M9", 375.3, 14.0], ["M9", 375.3, 20.0], ["M9", 375.3, 26.0], ["M9", 375.3, 58.0], ["M9", 375.3, 64.0], ["M9", 375.3, 70.0], ["M9", 375.3, 102.0], ["M9", 375.3, 108.0], ["M9", 375.3, 114.0], ["M9", 380.7, 14.0], ["M9", 380.7, 20.0], ["M9", 380.7, 26.0], ["M9", 380.7, 58.0], ["M9", 380.7, 64.0], ["M9", 380.7, 70.0], ["M9", 380.7, 102.0], ["M9", 380.7, 108.0], ["M9", 380.7, 114.0], ["M9", 418.5, 14.0], ["M9", 418.5, 20.0], ["M9", 418.5, 26.0], ["M9", 418.5, 58.0], ["M9", 418.5, 64.0], ["M9", 418.5, 70.0], ["M9", 418.5, 102.0], ["M9", 418.5, 108.0], ["M9", 418.5, 114.0], ["M9", 423.9, 14.0], ["M9", 423.9, 20.0], ["M9", 423.9, 26.0], ["M9", 423.9, 58.0], ["M9", 423.9, 64.0], ["M9", 423.9, 70.0], ["M9", 423.9, 102.0], ["M9", 423.9, 108.0], ["M9", 423.9, 114.0]]
