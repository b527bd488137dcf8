source flow/sdc/mtd_func.sdc
