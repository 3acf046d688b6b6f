# static drop on the routed grid from the core supply pads, included by the Makefile
