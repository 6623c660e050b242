+test=workload
+test=distinct
+test=hot_queue
+test=two_hot_queues
+test=reset_core
+test=reset_apb
+test=apb
+test=epoch
+test=bank
+test=threshold
+test=mixed
+test=limits
