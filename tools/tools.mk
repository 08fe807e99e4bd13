include $(wildcard tools/*.mk.inc)
