# Written by checks/timing_views_table.py from the view check's reports of runs/release_4
revision,mode,corner,port group,clock,figure,view ps,timing ps,gap ps
A0,func,SS,"stream inputs",core_clk,setup,25.21,25.20,0.01
A0,func,SS,"stream inputs",core_clk,hold,399.90,399.90,-0.00
A0,func,SS,"stream outputs",core_clk,out max,887.80,888.33,-0.53
A0,func,SS,"stream outputs",core_clk,out min,553.78,554.29,-0.50
A0,func,SS,"AHB-Lite inputs",fabric_clk,setup,270.98,270.98,-0.00
A0,func,SS,"AHB-Lite inputs",fabric_clk,hold,4.05,4.05,0.00
A0,func,SS,"AHB-Lite outputs",fabric_clk,out max,453.53,453.47,0.06
A0,func,SS,"AHB-Lite outputs",fabric_clk,out min,203.20,203.46,-0.26
A0,func,SS,"core scan inputs",core_clk,setup,-92.89,-92.89,0.00
A0,func,SS,"core scan inputs",core_clk,hold,370.62,370.62,0.00
A0,func,SS,"core scan outputs",core_clk,out max,1005.86,1005.15,0.70
A0,func,SS,"core scan outputs",core_clk,out min,685.13,685.60,-0.46
A0,func,SS,"fabric scan input",fabric_clk,setup,62.53,62.53,0.00
A0,func,SS,"fabric scan input",fabric_clk,hold,-8.49,-8.49,-0.00
A0,func,SS,"fabric scan output",fabric_clk,out max,281.83,281.79,0.04
A0,func,SS,"fabric scan output",fabric_clk,out min,243.94,244.12,-0.17
A0,func,SS,"core reset",core_clk,setup,-230.10,189.64,-419.74
A0,func,SS,"core reset",core_clk,hold,none,none,-
A0,func,SS,"core reset, fabric side",fabric_clk,setup,21.67,70.32,-48.65
A0,func,SS,"core reset, fabric side",fabric_clk,hold,none,none,-
A0,func,SS,"fabric reset",fabric_clk,setup,41.31,89.98,-48.67
A0,func,SS,"fabric reset",fabric_clk,hold,none,none,-
A0,func,TT,"stream inputs",core_clk,setup,-6.35,-6.35,0.00
A0,func,TT,"stream inputs",core_clk,hold,317.67,317.67,0.00
A0,func,TT,"stream outputs",core_clk,out max,661.02,661.39,-0.36
A0,func,TT,"stream outputs",core_clk,out min,415.76,415.97,-0.22
A0,func,TT,"AHB-Lite inputs",fabric_clk,setup,171.26,171.26,-0.00
A0,func,TT,"AHB-Lite inputs",fabric_clk,hold,11.42,11.42,-0.00
A0,func,TT,"AHB-Lite outputs",fabric_clk,out max,306.87,306.77,0.10
A0,func,TT,"AHB-Lite outputs",fabric_clk,out min,147.83,148.04,-0.21
A0,func,TT,"core scan inputs",core_clk,setup,-110.18,-110.18,0.00
A0,func,TT,"core scan inputs",core_clk,hold,298.79,298.79,-0.00
A0,func,TT,"core scan outputs",core_clk,out max,731.78,730.95,0.84
A0,func,TT,"core scan outputs",core_clk,out min,511.94,512.24,-0.30
A0,func,TT,"fabric scan input",fabric_clk,setup,37.09,37.09,0.00
A0,func,TT,"fabric scan input",fabric_clk,hold,1.38,1.38,0.00
A0,func,TT,"fabric scan output",fabric_clk,out max,193.42,193.45,-0.03
A0,func,TT,"fabric scan output",fabric_clk,out min,166.50,166.62,-0.12
A0,func,TT,"core reset",core_clk,setup,-199.92,127.02,-326.94
A0,func,TT,"core reset",core_clk,hold,none,none,-
A0,func,TT,"core reset, fabric side",fabric_clk,setup,8.94,46.95,-38.01
A0,func,TT,"core reset, fabric side",fabric_clk,hold,none,none,-
A0,func,TT,"fabric reset",fabric_clk,setup,22.28,60.34,-38.06
A0,func,TT,"fabric reset",fabric_clk,hold,none,none,-
A0,func,FF,"stream inputs",core_clk,setup,-29.93,-29.93,-0.00
A0,func,FF,"stream inputs",core_clk,hold,276.05,276.05,0.00
A0,func,FF,"stream outputs",core_clk,out max,536.46,536.63,-0.17
A0,func,FF,"stream outputs",core_clk,out min,339.44,339.62,-0.17
A0,func,FF,"AHB-Lite inputs",fabric_clk,setup,118.15,118.15,0.00
A0,func,FF,"AHB-Lite inputs",fabric_clk,hold,12.50,12.50,0.00
A0,func,FF,"AHB-Lite outputs",fabric_clk,out max,225.10,225.18,-0.08
A0,func,FF,"AHB-Lite outputs",fabric_clk,out min,116.61,116.80,-0.18
A0,func,FF,"core scan inputs",core_clk,setup,-123.81,-123.81,0.00
A0,func,FF,"core scan inputs",core_clk,hold,264.38,264.38,-0.00
A0,func,FF,"core scan outputs",core_clk,out max,584.86,584.21,0.65
A0,func,FF,"core scan outputs",core_clk,out min,412.35,412.53,-0.18
A0,func,FF,"fabric scan input",fabric_clk,setup,22.21,22.21,0.00
A0,func,FF,"fabric scan input",fabric_clk,hold,8.17,8.17,-0.00
A0,func,FF,"fabric scan output",fabric_clk,out max,142.89,142.88,0.01
A0,func,FF,"fabric scan output",fabric_clk,out min,123.44,123.53,-0.09
A0,func,FF,"core reset",core_clk,setup,-181.03,96.09,-277.12
A0,func,FF,"core reset",core_clk,hold,none,none,-
A0,func,FF,"core reset, fabric side",fabric_clk,setup,5.54,37.64,-32.10
A0,func,FF,"core reset, fabric side",fabric_clk,hold,none,none,-
A0,func,FF,"fabric reset",fabric_clk,setup,14.36,46.53,-32.17
A0,func,FF,"fabric reset",fabric_clk,hold,none,none,-
A0,shift,SS,"stream inputs",core_clk,setup,25.21,25.20,0.01
A0,shift,SS,"stream inputs",core_clk,hold,399.90,399.90,-0.00
A0,shift,SS,"stream outputs",core_clk,out max,855.39,854.84,0.55
A0,shift,SS,"stream outputs",core_clk,out min,553.78,554.29,-0.50
A0,shift,SS,"AHB-Lite inputs",fabric_clk,setup,270.98,270.98,-0.00
A0,shift,SS,"AHB-Lite inputs",fabric_clk,hold,4.05,4.05,0.00
A0,shift,SS,"AHB-Lite outputs",fabric_clk,out max,453.53,453.47,0.06
A0,shift,SS,"AHB-Lite outputs",fabric_clk,out min,203.20,203.46,-0.26
A0,shift,SS,"core scan inputs",core_clk,setup,-92.89,-92.89,0.00
A0,shift,SS,"core scan inputs",core_clk,hold,370.62,370.62,0.00
A0,shift,SS,"core scan outputs",core_clk,out max,1005.86,1005.15,0.70
A0,shift,SS,"core scan outputs",core_clk,out min,685.13,685.60,-0.46
A0,shift,SS,"fabric scan input",fabric_clk,setup,62.53,62.53,0.00
A0,shift,SS,"fabric scan input",fabric_clk,hold,-8.49,-8.49,-0.00
A0,shift,SS,"fabric scan output",fabric_clk,out max,281.83,281.79,0.04
A0,shift,SS,"fabric scan output",fabric_clk,out min,243.94,244.12,-0.17
A0,shift,SS,"core reset",core_clk,setup,329.89,329.89,-0.00
A0,shift,SS,"core reset",core_clk,hold,351.22,351.22,0.00
A0,shift,SS,"core reset, fabric side",fabric_clk,setup,466.65,466.65,0.00
A0,shift,SS,"core reset, fabric side",fabric_clk,hold,33.29,33.29,0.00
A0,shift,SS,"fabric reset",fabric_clk,setup,275.96,275.96,0.00
A0,shift,SS,"fabric reset",fabric_clk,hold,12.40,12.40,-0.00
A0,shift,TT,"stream inputs",core_clk,setup,-6.35,-6.35,0.00
A0,shift,TT,"stream inputs",core_clk,hold,317.67,317.67,0.00
A0,shift,TT,"stream outputs",core_clk,out max,634.39,634.32,0.07
A0,shift,TT,"stream outputs",core_clk,out min,415.76,415.97,-0.22
A0,shift,TT,"AHB-Lite inputs",fabric_clk,setup,171.26,171.26,0.00
A0,shift,TT,"AHB-Lite inputs",fabric_clk,hold,11.42,11.42,-0.00
A0,shift,TT,"AHB-Lite outputs",fabric_clk,out max,306.87,306.77,0.10
A0,shift,TT,"AHB-Lite outputs",fabric_clk,out min,147.83,148.04,-0.21
A0,shift,TT,"core scan inputs",core_clk,setup,-110.18,-110.18,0.00
A0,shift,TT,"core scan inputs",core_clk,hold,298.79,298.79,-0.00
A0,shift,TT,"core scan outputs",core_clk,out max,731.78,730.95,0.84
A0,shift,TT,"core scan outputs",core_clk,out min,511.94,512.24,-0.30
A0,shift,TT,"fabric scan input",fabric_clk,setup,37.09,37.09,0.00
A0,shift,TT,"fabric scan input",fabric_clk,hold,1.38,1.38,0.00
A0,shift,TT,"fabric scan output",fabric_clk,out max,193.42,193.45,-0.03
A0,shift,TT,"fabric scan output",fabric_clk,out min,166.50,166.62,-0.12
A0,shift,TT,"core reset",core_clk,setup,194.08,194.08,0.00
A0,shift,TT,"core reset",core_clk,hold,286.86,286.86,-0.00
A0,shift,TT,"core reset, fabric side",fabric_clk,setup,305.85,305.85,-0.00
A0,shift,TT,"core reset, fabric side",fabric_clk,hold,25.99,25.99,0.00
A0,shift,TT,"fabric reset",fabric_clk,setup,181.13,181.13,0.00
A0,shift,TT,"fabric reset",fabric_clk,hold,14.81,14.81,0.00
A0,shift,FF,"stream inputs",core_clk,setup,-29.93,-29.93,-0.00
A0,shift,FF,"stream inputs",core_clk,hold,276.05,276.05,0.00
A0,shift,FF,"stream outputs",core_clk,out max,513.27,513.09,0.18
A0,shift,FF,"stream outputs",core_clk,out min,339.44,339.62,-0.17
A0,shift,FF,"AHB-Lite inputs",fabric_clk,setup,118.15,118.15,0.00
A0,shift,FF,"AHB-Lite inputs",fabric_clk,hold,12.50,12.50,0.00
A0,shift,FF,"AHB-Lite outputs",fabric_clk,out max,225.10,225.18,-0.08
A0,shift,FF,"AHB-Lite outputs",fabric_clk,out min,116.61,116.80,-0.18
A0,shift,FF,"core scan inputs",core_clk,setup,-123.81,-123.81,0.00
A0,shift,FF,"core scan inputs",core_clk,hold,264.38,264.38,-0.00
A0,shift,FF,"core scan outputs",core_clk,out max,584.86,584.21,0.65
A0,shift,FF,"core scan outputs",core_clk,out min,412.35,412.53,-0.18
A0,shift,FF,"fabric scan input",fabric_clk,setup,22.21,22.21,0.00
A0,shift,FF,"fabric scan input",fabric_clk,hold,8.17,8.17,-0.00
A0,shift,FF,"fabric scan output",fabric_clk,out max,142.89,142.88,0.01
A0,shift,FF,"fabric scan output",fabric_clk,out min,123.44,123.53,-0.09
A0,shift,FF,"core reset",core_clk,setup,120.87,120.87,-0.00
A0,shift,FF,"core reset",core_clk,hold,253.97,253.97,-0.00
A0,shift,FF,"core reset, fabric side",fabric_clk,setup,218.02,218.02,-0.00
A0,shift,FF,"core reset, fabric side",fabric_clk,hold,21.98,21.98,-0.00
A0,shift,FF,"fabric reset",fabric_clk,setup,131.52,131.50,0.02
A0,shift,FF,"fabric reset",fabric_clk,hold,13.83,13.83,0.00
B0,func,SS,"stream inputs",core_clk,setup,25.21,25.21,-0.00
B0,func,SS,"stream inputs",core_clk,hold,395.82,395.81,0.00
B0,func,SS,"stream outputs",core_clk,out max,887.95,888.47,-0.52
B0,func,SS,"stream outputs",core_clk,out min,553.78,554.29,-0.50
B0,func,SS,"AHB-Lite inputs",fabric_clk,setup,270.98,270.98,-0.00
B0,func,SS,"AHB-Lite inputs",fabric_clk,hold,4.05,4.05,0.00
B0,func,SS,"AHB-Lite outputs",fabric_clk,out max,453.53,453.47,0.06
B0,func,SS,"AHB-Lite outputs",fabric_clk,out min,203.20,203.46,-0.26
B0,func,SS,"core scan inputs",core_clk,setup,-92.82,-92.82,0.00
B0,func,SS,"core scan inputs",core_clk,hold,370.62,370.62,0.00
B0,func,SS,"core scan outputs",core_clk,out max,1005.86,1005.15,0.71
B0,func,SS,"core scan outputs",core_clk,out min,685.16,685.62,-0.46
B0,func,SS,"fabric scan input",fabric_clk,setup,62.52,62.52,-0.00
B0,func,SS,"fabric scan input",fabric_clk,hold,-8.48,-8.48,0.00
B0,func,SS,"fabric scan output",fabric_clk,out max,281.83,281.79,0.04
B0,func,SS,"fabric scan output",fabric_clk,out min,243.94,244.12,-0.17
B0,func,SS,"core reset",core_clk,setup,-212.70,207.05,-419.75
B0,func,SS,"core reset",core_clk,hold,none,none,-
B0,func,SS,"core reset, fabric side",fabric_clk,setup,38.06,86.72,-48.66
B0,func,SS,"core reset, fabric side",fabric_clk,hold,none,none,-
B0,func,SS,"fabric reset",fabric_clk,setup,41.31,89.98,-48.67
B0,func,SS,"fabric reset",fabric_clk,hold,none,none,-
B0,func,TT,"stream inputs",core_clk,setup,-6.35,-6.35,-0.00
B0,func,TT,"stream inputs",core_clk,hold,312.31,312.31,0.00
B0,func,TT,"stream outputs",core_clk,out max,661.11,661.48,-0.36
B0,func,TT,"stream outputs",core_clk,out min,415.76,415.97,-0.22
B0,func,TT,"AHB-Lite inputs",fabric_clk,setup,171.26,171.26,-0.00
B0,func,TT,"AHB-Lite inputs",fabric_clk,hold,11.42,11.42,-0.00
B0,func,TT,"AHB-Lite outputs",fabric_clk,out max,306.87,306.77,0.10
B0,func,TT,"AHB-Lite outputs",fabric_clk,out min,147.83,148.04,-0.21
B0,func,TT,"core scan inputs",core_clk,setup,-110.14,-110.14,-0.00
B0,func,TT,"core scan inputs",core_clk,hold,298.79,298.79,-0.00
B0,func,TT,"core scan outputs",core_clk,out max,731.86,731.02,0.83
B0,func,TT,"core scan outputs",core_clk,out min,512.06,512.36,-0.30
B0,func,TT,"fabric scan input",fabric_clk,setup,37.09,37.09,0.00
B0,func,TT,"fabric scan input",fabric_clk,hold,1.38,1.38,0.00
B0,func,TT,"fabric scan output",fabric_clk,out max,193.42,193.45,-0.03
B0,func,TT,"fabric scan output",fabric_clk,out min,166.50,166.62,-0.12
B0,func,TT,"core reset",core_clk,setup,-190.73,136.21,-326.94
B0,func,TT,"core reset",core_clk,hold,none,none,-
B0,func,TT,"core reset, fabric side",fabric_clk,setup,17.59,55.59,-38.00
B0,func,TT,"core reset, fabric side",fabric_clk,hold,none,none,-
B0,func,TT,"fabric reset",fabric_clk,setup,22.28,60.34,-38.06
B0,func,TT,"fabric reset",fabric_clk,hold,none,none,-
B0,func,FF,"stream inputs",core_clk,setup,-29.92,-29.93,0.00
B0,func,FF,"stream inputs",core_clk,hold,268.57,268.56,0.00
B0,func,FF,"stream outputs",core_clk,out max,536.53,536.70,-0.17
B0,func,FF,"stream outputs",core_clk,out min,339.44,339.62,-0.17
B0,func,FF,"AHB-Lite inputs",fabric_clk,setup,118.15,118.15,0.00
B0,func,FF,"AHB-Lite inputs",fabric_clk,hold,12.50,12.50,0.00
B0,func,FF,"AHB-Lite outputs",fabric_clk,out max,225.10,225.18,-0.08
B0,func,FF,"AHB-Lite outputs",fabric_clk,out min,116.61,116.80,-0.18
B0,func,FF,"core scan inputs",core_clk,setup,-123.78,-123.78,0.00
B0,func,FF,"core scan inputs",core_clk,hold,264.41,264.41,0.00
B0,func,FF,"core scan outputs",core_clk,out max,584.85,584.20,0.65
B0,func,FF,"core scan outputs",core_clk,out min,412.36,412.53,-0.17
B0,func,FF,"fabric scan input",fabric_clk,setup,22.21,22.21,0.00
B0,func,FF,"fabric scan input",fabric_clk,hold,8.17,8.18,-0.01
B0,func,FF,"fabric scan output",fabric_clk,out max,142.89,142.88,0.01
B0,func,FF,"fabric scan output",fabric_clk,out min,123.44,123.53,-0.09
B0,func,FF,"core reset",core_clk,setup,-176.36,100.77,-277.13
B0,func,FF,"core reset",core_clk,hold,none,none,-
B0,func,FF,"core reset, fabric side",fabric_clk,setup,10.11,42.21,-32.10
B0,func,FF,"core reset, fabric side",fabric_clk,hold,none,none,-
B0,func,FF,"fabric reset",fabric_clk,setup,14.36,46.53,-32.17
B0,func,FF,"fabric reset",fabric_clk,hold,none,none,-
B0,shift,SS,"stream inputs",core_clk,setup,25.21,25.21,-0.00
B0,shift,SS,"stream inputs",core_clk,hold,395.82,395.81,0.00
B0,shift,SS,"stream outputs",core_clk,out max,855.40,854.85,0.55
B0,shift,SS,"stream outputs",core_clk,out min,553.78,554.29,-0.50
B0,shift,SS,"AHB-Lite inputs",fabric_clk,setup,270.98,270.98,-0.00
B0,shift,SS,"AHB-Lite inputs",fabric_clk,hold,4.05,4.05,0.00
B0,shift,SS,"AHB-Lite outputs",fabric_clk,out max,453.53,453.47,0.06
B0,shift,SS,"AHB-Lite outputs",fabric_clk,out min,203.20,203.46,-0.26
B0,shift,SS,"core scan inputs",core_clk,setup,-92.82,-92.82,0.00
B0,shift,SS,"core scan inputs",core_clk,hold,370.62,370.62,0.00
B0,shift,SS,"core scan outputs",core_clk,out max,1005.86,1005.15,0.71
B0,shift,SS,"core scan outputs",core_clk,out min,685.16,685.62,-0.46
B0,shift,SS,"fabric scan input",fabric_clk,setup,62.52,62.52,-0.00
B0,shift,SS,"fabric scan input",fabric_clk,hold,-8.48,-8.48,0.00
B0,shift,SS,"fabric scan output",fabric_clk,out max,281.83,281.79,0.04
B0,shift,SS,"fabric scan output",fabric_clk,out min,243.94,244.12,-0.17
B0,shift,SS,"core reset",core_clk,setup,347.95,347.95,-0.00
B0,shift,SS,"core reset",core_clk,hold,335.11,335.11,-0.00
B0,shift,SS,"core reset, fabric side",fabric_clk,setup,484.71,484.71,-0.00
B0,shift,SS,"core reset, fabric side",fabric_clk,hold,19.77,19.77,0.00
B0,shift,SS,"fabric reset",fabric_clk,setup,275.96,275.96,0.00
B0,shift,SS,"fabric reset",fabric_clk,hold,12.40,12.40,-0.00
B0,shift,TT,"stream inputs",core_clk,setup,-6.35,-6.35,-0.00
B0,shift,TT,"stream inputs",core_clk,hold,312.31,312.31,0.00
B0,shift,TT,"stream outputs",core_clk,out max,634.40,634.33,0.07
B0,shift,TT,"stream outputs",core_clk,out min,415.76,415.97,-0.22
B0,shift,TT,"AHB-Lite inputs",fabric_clk,setup,171.26,171.26,0.00
B0,shift,TT,"AHB-Lite inputs",fabric_clk,hold,11.42,11.42,-0.00
B0,shift,TT,"AHB-Lite outputs",fabric_clk,out max,306.87,306.77,0.10
B0,shift,TT,"AHB-Lite outputs",fabric_clk,out min,147.83,148.04,-0.21
B0,shift,TT,"core scan inputs",core_clk,setup,-110.14,-110.14,-0.00
B0,shift,TT,"core scan inputs",core_clk,hold,298.79,298.79,-0.00
B0,shift,TT,"core scan outputs",core_clk,out max,731.86,731.02,0.83
B0,shift,TT,"core scan outputs",core_clk,out min,512.06,512.36,-0.30
B0,shift,TT,"fabric scan input",fabric_clk,setup,37.09,37.09,0.00
B0,shift,TT,"fabric scan input",fabric_clk,hold,1.38,1.38,0.00
B0,shift,TT,"fabric scan output",fabric_clk,out max,193.42,193.45,-0.03
B0,shift,TT,"fabric scan output",fabric_clk,out min,166.50,166.62,-0.12
B0,shift,TT,"core reset",core_clk,setup,203.64,203.64,-0.00
B0,shift,TT,"core reset",core_clk,hold,278.34,278.33,0.00
B0,shift,TT,"core reset, fabric side",fabric_clk,setup,315.42,315.42,0.00
B0,shift,TT,"core reset, fabric side",fabric_clk,hold,17.77,17.77,0.00
B0,shift,TT,"fabric reset",fabric_clk,setup,181.13,181.13,0.00
B0,shift,TT,"fabric reset",fabric_clk,hold,14.81,14.81,0.00
B0,shift,FF,"stream inputs",core_clk,setup,-29.92,-29.93,0.00
B0,shift,FF,"stream inputs",core_clk,hold,268.57,268.56,0.00
B0,shift,FF,"stream outputs",core_clk,out max,513.28,513.10,0.18
B0,shift,FF,"stream outputs",core_clk,out min,339.44,339.62,-0.17
B0,shift,FF,"AHB-Lite inputs",fabric_clk,setup,118.15,118.15,0.00
B0,shift,FF,"AHB-Lite inputs",fabric_clk,hold,12.50,12.50,0.00
B0,shift,FF,"AHB-Lite outputs",fabric_clk,out max,225.10,225.18,-0.08
B0,shift,FF,"AHB-Lite outputs",fabric_clk,out min,116.61,116.80,-0.18
B0,shift,FF,"core scan inputs",core_clk,setup,-123.78,-123.78,0.00
B0,shift,FF,"core scan inputs",core_clk,hold,264.41,264.41,0.00
B0,shift,FF,"core scan outputs",core_clk,out max,584.85,584.20,0.65
B0,shift,FF,"core scan outputs",core_clk,out min,412.36,412.53,-0.17
B0,shift,FF,"fabric scan input",fabric_clk,setup,22.21,22.21,0.00
B0,shift,FF,"fabric scan input",fabric_clk,hold,8.17,8.18,-0.01
B0,shift,FF,"fabric scan output",fabric_clk,out max,142.89,142.88,0.01
B0,shift,FF,"fabric scan output",fabric_clk,out min,123.44,123.53,-0.09
B0,shift,FF,"core reset",core_clk,setup,125.83,125.83,0.00
B0,shift,FF,"core reset",core_clk,hold,249.55,249.55,0.00
B0,shift,FF,"core reset, fabric side",fabric_clk,setup,222.98,222.98,0.00
B0,shift,FF,"core reset, fabric side",fabric_clk,hold,18.17,18.17,0.00
B0,shift,FF,"fabric reset",fabric_clk,setup,131.51,131.50,0.01
B0,shift,FF,"fabric reset",fabric_clk,hold,13.83,13.83,0.00
