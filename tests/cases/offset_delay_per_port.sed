# Draw each port's pin delay in a process that its own clock edge wakes, so that two edges at one time draw in the
# simulator's order
s/^        @(edges_taken\[p\]);$/        @(posedge fclk[p]);/
s/^        #(drive_delay\[p\]);$/        drive_delay[p] = random.real_range(1.4, 3.6);\n        #(drive_delay[p]);/
