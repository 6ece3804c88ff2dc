include $(ROOT)/flow/checks.mk
