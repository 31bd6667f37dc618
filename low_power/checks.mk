# Checks of the release 2.0 sources and netlists, included by the main Makefile
