/* =============================================================================
 * rotator_bounds.c    exhaustive value ranges of the cross-power CORDIC
 * ============================================================================= */

#include <pthread.h>
#include <stdio.h>

#define ITERATIONS 14
#define THREADS    4
#define A0         19432

typedef struct {
    int       first;
    int       last;
    long long xr_max[ITERATIONS];
    long long xi_max[ITERATIONS];
    long long xi_min[ITERATIONS];
    int       xi_max_at[ITERATIONS][2];
    int       xi_min_at[ITERATIONS][2];
} range_t;

static int bit_length(int value)
{
    int bits = 0;
    if (value < 0)
        value = ~value;
    while (value) {
        bits++;
        value >>= 1;
    }
    return bits;
}

static int signed_bits(long long low, long long high)
{
    int bits = 1;
    while (low < -(1LL << (bits - 1)) || high > (1LL << (bits - 1)) - 1)
        bits++;
    return bits;
}

/* every x with a leading bit at 15, as the normalization leaves it */
static void *scan(void *arg)
{
    range_t *range = arg;
    for (int i = 0; i < ITERATIONS; i++) {
        range->xr_max[i] = 0;
        range->xi_max[i] = 0;
        range->xi_min[i] = 0;
    }
    for (int a = range->first; a < range->last; a++) {
        int short_a = bit_length(a) < 15;
        for (int b = -32768; b < 32768; b++) {
            if (short_a && bit_length(b) < 15)
                continue;
            long long xr = a;
            long long xi = b;
            if (xr < 0) {
                xr = -xr;
                xi = -xi;
            }
            for (int i = 0; i < ITERATIONS; i++) {
                if (xr > range->xr_max[i])
                    range->xr_max[i] = xr;
                if (xi > range->xi_max[i]) {
                    range->xi_max[i] = xi;
                    range->xi_max_at[i][0] = a;
                    range->xi_max_at[i][1] = b;
                }
                if (xi < range->xi_min[i]) {
                    range->xi_min[i] = xi;
                    range->xi_min_at[i][0] = a;
                    range->xi_min_at[i][1] = b;
                }
                long long xr_next = xi >= 0 ? xr + (xi >> i) : xr - (xi >> i);
                long long xi_next = xi >= 0 ? xi - (xr >> i) : xi + (xr >> i);
                xr = xr_next;
                xi = xi_next;
            }
        }
    }
    return NULL;
}

/* the unit vector rotator over every decision sequence */
static long long unit_bound(void)
{
    long long bound = 0;
    for (int negative = 0; negative < 2; negative++) {
        for (int sequence = 0; sequence < (1 << ITERATIONS); sequence++) {
            long long ur = negative ? -A0 : A0;
            long long ui = 0;
            for (int i = 0; i < ITERATIONS; i++) {
                long long ur_next = (sequence >> i) & 1 ? ur - (ui >> i) : ur + (ui >> i);
                long long ui_next = (sequence >> i) & 1 ? ui + (ur >> i) : ui - (ur >> i);
                ur = ur_next;
                ui = ui_next;
                if (ur > bound || -ur > bound)
                    bound = ur > 0 ? ur : -ur;
                if (ui > bound || -ui > bound)
                    bound = ui > 0 ? ui : -ui;
            }
        }
    }
    return bound;
}

int main(void)
{
    pthread_t thread[THREADS];
    range_t   range[THREADS];
    int       span = 65536 / THREADS;

    for (int t = 0; t < THREADS; t++) {
        range[t].first = -32768 + t * span;
        range[t].last  = range[t].first + span;
        pthread_create(&thread[t], NULL, scan, &range[t]);
    }
    for (int t = 0; t < THREADS; t++)
        pthread_join(thread[t], NULL);

    printf("iteration  xr max  xi min  xi max  xi bits  xi min at      xi max at\n");
    for (int i = 0; i < ITERATIONS; i++) {
        range_t total = range[0];
        for (int t = 1; t < THREADS; t++) {
            if (range[t].xr_max[i] > total.xr_max[i])
                total.xr_max[i] = range[t].xr_max[i];
            if (range[t].xi_max[i] > total.xi_max[i]) {
                total.xi_max[i] = range[t].xi_max[i];
                total.xi_max_at[i][0] = range[t].xi_max_at[i][0];
                total.xi_max_at[i][1] = range[t].xi_max_at[i][1];
            }
            if (range[t].xi_min[i] < total.xi_min[i]) {
                total.xi_min[i] = range[t].xi_min[i];
                total.xi_min_at[i][0] = range[t].xi_min_at[i][0];
                total.xi_min_at[i][1] = range[t].xi_min_at[i][1];
            }
        }
        printf("%9d %7lld %7lld %7lld %8d  (%6d,%6d) (%6d,%6d)\n", i, total.xr_max[i],
               total.xi_min[i], total.xi_max[i], signed_bits(total.xi_min[i], total.xi_max[i]),
               total.xi_min_at[i][0], total.xi_min_at[i][1],
               total.xi_max_at[i][0], total.xi_max_at[i][1]);
    }
    printf("unit vector |u| max %lld\n", unit_bound());
    return 0;
}
