-include $(ACCESS_DIR)/layout_1000.mk
-include $(ACCESS_DIR)/layout_888.mk
