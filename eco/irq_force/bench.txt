# Bench runs that ECO 1 adds to the design description
+test=irq_force
