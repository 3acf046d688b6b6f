# a detection no longer stops the accumulation, so the template build reads while it runs
s/acc_abort <= leave | detect;/acc_abort <= leave;/
